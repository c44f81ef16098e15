========================================
045: power breakdown of the 1.1 database
========================================

Release 1.1 draws 116.4 mW on the workload, against about 100 mW in the plan. Before
anything is changed, ``flow/power/breakdown.py`` splits the power of the 1.1 sign-off run
by cell group and kind. It reads the run's per-instance power, the workload's pin
activity and the final netlist, traces the clock nets from both clock pins through
buffers, inverters and gates, and takes the SRAM clock pin's energy (1.345 pJ a
transition) from the SRAM Liberty. It fails unless its groups add up to sign-off's
figures within 0.1%. It was seen to fail on an instance list with one line removed, a run
without its activity, a changed total and an unparsed activity line. The run it read is
run 044, the release check of 1.1 at commit 619215e, whose database is that of run 042::

  group                        cells  internal switching   leakage     fixed     total   share
  SRAM fixed share                10     0.000     0.000     0.000    50.000    50.000   43.0%
  SRAM clock pins                 10    29.593     0.000     0.000     0.000    29.593   25.4%
  SRAM other pins, leakage        10     0.070     0.341     1.289     0.000     1.700    1.5%
  clock tree                     688     1.695     3.051     0.002     0.000     4.748    4.1%
  clock gates                     76     0.277     0.374     0.005     0.000     0.656    0.6%
  registers                    12030    12.423     2.288     0.035     0.000    14.746   12.7%
  combinational logic          41780     4.496    10.391     0.035     0.000    14.922   12.8%
  fill, decap and tap         113185     0.000     0.000     0.000     0.000     0.000    0.0%
  total                       167769    48.555    16.446     1.366    50.000   116.366  100.0%
  sign-off power_mw                     48.555    16.446     1.366             116.366 +0.000%

The workload is 2,995.155 ns, 3,295 ``core_clk`` cycles. Every SRAM clock pin toggles on
both edges of every cycle, 2.959 mW for each SRAM. The activity gives each chip enable's
share of the run's time high, and the enable changes only at clock edges in this
zero-delay simulation, so the share is a whole number of enabled cycles::

  bank                   enable duty enabled cycles  clock pin mW  saving mW
  g_group[0].g_bank[0]        0.2279          751.0        2.9593     2.2848
  g_group[0].g_bank[1]        0.2167          714.0        2.9593     2.3180
  g_group[0].g_bank[2]        0.2152          709.0        2.9593     2.3225
  g_group[0].g_bank[3]        0.2194          723.0        2.9593     2.3100
  g_group[0].g_bank[4]        0.2246          740.0        2.9593     2.2947
  (group 1 equal to group 0 bank by bank)
  all banks                                               29.5930    23.0601

Gating each SRAM clock with its chip enable saves the clock pin's power times one minus
the duty, 23.06 mW for the ten, and the block would then draw 93.31 mW. The 1.2 bench
counts the same enabled cycles per bank on the workload (751, 714, 709, 723 and 740 in both
groups), which agrees with the activity.

The figures confirm the plan's: the logic leaks 0.08 mW and the SRAMs 1.29 mW, so no
threshold swap is worth making, and the SRAM's other pins and read-data nets take 0.41 mW,
which no gate removes. The power goal of release 1.2 is set from these counts.

Not counted: the gates' own clock power and that of any buffer beside the SRAM pins, and
the 25 fF SRAM pin leaving its leaf net. The duty covers the whole run, including the
reset at its start and the drain at its end. Sign-off books no internal power on the SRAM's
address and data pins, whose Liberty gives it none, so the SRAM share is the same estimate
as in release 1.1.
