=========================================================
055: short register reset, on release 1.2.1 and on 1.3
=========================================================

A ``reg_rst_n`` pulse with no ``reg_clk`` edge in it, given while a WEIGHT update requests,
let the core of release 1.2.1 copy the abandoned words after Rc. The register side's
request flop takes its reset only at a ``reg_clk`` edge, while the core side's reset
synchronizer releases it at the third ``core_clk`` edge after the pin rises, so the request
synchronizer sampled the request from before the reset. Release 1.3 ANDs the request with
the register side's port gate ahead of the synchronizer (``eco/release-1.3-design.patch``).

The 1.3 bench patch adds the run ``reg_reset_short`` (Propus-BME plan, Release 1.3 ECO) and
makes the handshake reference take the gated request. Both trees below are a fresh copy of
the sources with the patches of 1.1, 1.2 and 1.2.1 and the 1.3 bench patch, one without and
one with the 1.3 design patch, as of commit 7b22dfb. Each ran in Poppy and in Verilator::

  1.2.1 RTL   +test=reg_reset_short                      BENCH FAIL (14 errors)   both simulators
  1.2.1 RTL   +test=reg_reset_short +reg_period_ns=97    BENCH FAIL (36 errors)   both simulators
  1.2.1 RTL   +test=clock_stops                          BENCH FAIL (1 errors)    both simulators
  1.3 RTL     every run of the 1.3 list, 17 in all       BENCH PASS               both simulators

The first failure of each case on the 1.2.1 RTL, the same in both simulators::

  ERROR at 2040.250 ns: short register reset with reg_clk at 10.000 ns: block 0 vector 510e3fe7dd
    taken at Rc + 16, before the round of the defaults: refined 020c83510e3fe7de (x -34 y -4 bx 56
    by 162 cost 3203 class 1 ring 0 clamp 00), expected with the defaults 04018b510e3fe7de (x -34
    y -4 bx 56 by 162 cost 395 class 2 ring 0 clamp 00), the result of the abandoned set
  ERROR at 4540.000 ns: short register reset with reg_clk stopped: block 3 vector 510f3fe7dd
    taken at Rc + 16, before the round of the defaults, with reg_clk stopped: refined
    020c80510f3fe7de (... cost 3200 class 1 ring 0 ...), expected with the defaults
    040188510f3fe7de (... cost 392 class 2 ring 0 ...), the result of the abandoned set

.. list-table:: Blocks between Rc and the round of the defaults
   :header-rows: 1

   * - Case
     - Round at
     - Blocks
     - 1.2.1
     - 1.3
   * - ``reg_clk`` 10 ns
     - Rc + 65
     - 1
     - 1 fails
     - pass
   * - ``reg_clk`` 10 ns, stopped until Rc + 450
     - Rc + 508
     - 6
     - 6 fail
     - pass
   * - ``reg_clk`` 97 ns
     - Rc + 638
     - 7
     - 7 fail
     - pass
   * - ``reg_clk`` 97 ns, stopped until Rc + 450
     - Rc + 987
     - 11
     - 11 fail
     - pass

Each failing block is reported twice, by the run's own message and by the bench's result
check, and every block after the round gives the defaults on both RTLs. The 97 ns log
prints the first 20 of its 36 errors. The round's edge comes from the bench's reference,
which a scratch probe of the core's copy enable matched in all four cases on both RTLs; the
probe is not in the patch.

``clock_stops`` asserted until now that the core copies the frozen words when ``reg_clk``
stops while the register side requests, the limitation that 1.3 removes. On the 1.3 RTL
with the 1.2.1 testbench it fails for that reason (block 7 gives the defaults, cost 1406,
where it expected the frozen words, cost 3476). With the 1.3 patch it asserts the
defaults, passes on 1.3 and fails on 1.2.1 through the result check.

Sign-off allows twelve bench runs. The release list runs ``reg_reset_short`` after
``core_reset`` at the func clocks and after ``alignments`` with ``reg_clk`` at 97 ns; both
lines pass on 1.3 and fail on 1.2.1 in Poppy (14 and 36 errors). It cannot follow
``reg_reset``, which leaves ``reg_clk`` at 0.227 ns: that combination failed with 2 errors
on 1.3 and was not used. ``make handshake-bench`` and ``make handshake-bench-verilator`` run
each test alone, 17 runs, and pass.

Not done: the gate-level netlist was not simulated with this run, since sign-off's gatesim
check runs the release list on the netlists.
