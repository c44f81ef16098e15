======================================================
046: trial of the SRAM clock gates on the 1.1 database
======================================================

Before the ECO script was written, the trial (``make power-trial``) tried the gates on
scratch copies of the final 1.1 database (``flow/power/trial.tcl``). Each arrangement
takes the fill out, adds a gate for every SRAM, places it on the nearest free sites with
every 1.1 cell locked, routes the touched nets again (the gate's output net with the
clock layers and the leaf nets' rule), puts the fill back and extracts. It then times
func at FF with the extraction and puts an HB1xp67 delay cell ahead of every SRAM input
left with less than 5 ps of hold, places, routes and extracts again. A reference
(``none``) goes through the same steps without a gate, so that every figure compares two
databases of the same extraction. Each database was then timed in func at SS, TT and FF
and in shift at FF, one corner and mode a session (``flow/power/trial_timing.tcl``), and
``flow/power/trial_report.py`` wrote the tables.

In 1.1 every SRAM clock pin hangs alone on a BUFx12 or BUFx12f leaf buffer that sits at the
pin, and the leaf's parent is a last-level tree net with two to seven other leaf buffers.
The arrangements were the gate on the leaf net, after the leaf buffer (``leaf``), and the
gate on the parent net in place of the leaf buffer, which goes (``parent``). The gate is
ICGx8DC, whose delay and slew into the SRAM pin are close to the leaf buffer's (Propus-BME
plan, Release 1.2 ECO). The centre channel between the groups has no 2.6 um gap within
35 um of the two inner SRAM pins. With ICGx8DC there too (``parent_x8dc``) those gates
land 37 and 45 um away and give 61.0 and 76.2 ps of slew at TT, against the limit of 60 ps,
and 137 delay cells, so the other arrangements use ICGx5 (1.19 um) for the inner SRAMs,
which fits gaps 13 and 24 um away::

  SRAM  gate       arrival SS  TT     FF     slew TT  SS    short  hold FF func  read SS  enable SS / FF
  0.4   ICGx8DC_L  +23.7       +20.5  +20.0  61.0     70.7  43     4.6 (13.2)    554.2    347.6 / 166.1
  1.4   ICGx8DC_L  +35.8       +33.4  +33.1  76.2     85.1  94     3.4 (13.8)    554.8    322.4 / 174.1

Arrangement ``leaf``: 248 cells added (238 delay cells), 0 removed, 508 nets routed again::

  SRAM  gate       arrival SS  TT     FF     slew TT  SS    short  hold FF func  read SS  enable SS / FF
  0.0   ICGx8DC_L  +22.8       +15.9  +12.1  21.5     32.3  1      5.4 (16.2)    577.4    539.0 / 102.3
  0.2   ICGx8DC_L  +23.2       +16.2  +12.3  21.6     32.4  5      4.3 (14.1)    569.3    519.1 / 105.8
  0.4   ICGx5_L    +59.4       +44.4  +36.8  57.8     75.8  153    0.6 (13.2)    518.5    442.4 / 132.9
  1.4   ICGx5_L    +48.1       +34.6  +27.8  47.2     64.0  72     5.8 (13.8)    542.6    456.6 / 128.6
  func.ff  clock pins 12106, moved > 0.3 ps 805, -0.0 to +1.7, hold 0.58 (3.36)

Arrangement ``parent``: 33 cells added (23 delay cells), 10 removed, 80 nets routed again::

  SRAM  gate       arrival SS  TT     FF     slew TT  SS    short  hold FF func  read SS  enable SS / FF
  0.0   ICGx8DC_L  +6.5        +3.4   +2.1   21.4     32.3  0      15.6 (16.2)   593.4    507.6 / 122.4
  0.1   ICGx8DC_L  +7.0        +3.8   +2.4   22.3     33.2  0      13.2 (14.1)   585.2    500.9 / 125.7
  0.2   ICGx8DC_L  +7.8        +4.7   +3.2   21.9     32.7  0      10.4 (14.1)   584.6    498.8 / 120.3
  0.3   ICGx8DC_L  +10.4       +6.9   +5.2   26.3     37.0  0      11.8 (17.1)   583.4    498.6 / 124.3
  0.4   ICGx5_L    +27.8       +19.1  +15.2  56.6     74.7  20     5.5 (13.2)    550.1    408.1 / 156.0
  1.0   ICGx8DC_L  +9.5        +6.9   +5.8   21.9     32.7  0      12.2 (18.0)   585.7    365.4 / 166.6
  1.1   ICGx8DC_L  +8.8        +6.2   +5.1   21.6     32.5  0      12.1 (17.2)   585.1    463.6 / 133.7
  1.2   ICGx8DC_L  +13.0       +8.4   +6.2   26.2     37.1  0      8.8 (14.9)    573.1    416.6 / 144.4
  1.3   ICGx8DC_L  +10.6       +6.4   +4.4   21.6     32.5  0      16.3 (20.7)   590.6    428.1 / 134.9
  1.4   ICGx5_L    +24.4       +16.5  +12.9  47.4     64.3  3      6.0 (13.8)    566.0    433.1 / 147.7

  session   clock pins  moved > 0.3 ps  earliest  latest  latest pin                                             setup              hold
  func.ss   12106       135             -0.2      +13.1   g_group[0].g_bank[1].u_bank.chip_enable$_DFF_P_/CLK    17.25 (17.26)      11.59 (11.60)
  func.tt   12106       134             -0.1      +8.8    g_group[0].g_bank[0].u_bank.line_select[1]$_DFF_P_/CLK 149.33 (148.85)    7.81 (7.82)
  func.ff   12106       117             -0.1      +6.7    g_group[0].g_bank[1].u_bank.write_enable$_DFF_P_/CLK   207.50 (208.03)    3.35 (3.36)
  shift.ff  12106       117             -0.1      +6.7    g_group[0].g_bank[1].u_bank.write_enable$_DFF_P_/CLK   4334.99 (4334.99)  3.35 (3.36)

Arrivals are the gated SRAM clock against the reference in ps, slews in ps, and "short" is
the number of the SRAM's 264 inputs that the gates left under 5 ps of hold at FF, each of
which then got a delay cell. Hold is the worst SRAM input at FF after the delay cells, with
the reference in brackets, and shift at FF reads the same. Read is the worst setup from the
SRAM into the tile stack at SS, and enable is the gate's ENA setup at SS and hold at FF.

On the leaf the gate adds its whole delay, so every SRAM is clocked 12 to 37 ps later at FF
and 238 delay cells were needed, with one end still at 0.58 ps after them. In place of the
leaf buffer the eight outer SRAMs move by 2 to 6 ps at FF and need none. The inner two,
whose gates sit 13 and 24 um away, move by 13 and 15 ps and need 23. The ``parent``
arrangement has the fewest new cells and is the one the ECO takes, with the 23 pins listed
in ``flow/power/settings.tcl``. No arrangement touched a net above the leaves' parents.

The gates on the parents move the other leaves of those parents, since their nets are
routed again to the gates' pins. 117 register clock pins move by more than 0.3 ps at FF,
none earlier than 0.1 ps and the latest by 6.7 ps (13.1 ps at SS), the bank 0.1 and 0.0
control registers among them. Launching later adds hold margin at the SRAM inputs, and the
block's worst setup is unchanged.

The ECO stage then made the ``parent`` arrangement on the final 1.1 database with the same
cells, in one placement and routing pass, and ``signoff run signoff/propus_bme_power.toml
--only frozen`` on its layout found the ten removed leaf buffers and 30 clock tree changes
(the leaf buffers, the gates and the ten SRAM sinks), which the configuration now excepts
with their reason (R43). Sign-off counts 402 nets routed again on that layout, against the
trial's own count of 80, because the router moves neighbouring wires too.

Not checked here: the trial times with the kit's Liberty and the project's extraction,
which reads the SRAM input hold about 2 ps better than sign-off's did on the 1.1 database
(11.0 ps against 13.2 ps at the worst pin). The TT slew of the inner SRAM 0.4, 56.6 ps, is
within 3.4 ps of the limit.
