=================================
044: release check of release 1.1
=================================

Run 044 is ``signoff run signoff/propus_bme_eco.toml --release`` on the build of run 043, a
clean clone of commit 619215e. It passed every check and listed nothing as open, so the
release bars of the command hold for the ECO configuration (24 minutes 6 seconds)::

  SIGNOFF PASS propus_bme_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The requirement 7 rows of ``signoff/pending`` carry the project's own keys, which the
command does not judge, so the block is released without being signed off, as ``make
signoff`` shows with its failing measurements (run 043). A first attempt at this run,
started beside run 043's sign-off runs, was killed for memory and decided nothing. Two
whole sign-off runs at a time do not fit on this machine.
