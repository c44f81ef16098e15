run,date,commit,stage,WNS,TNS,hold,overflow,DRC,area,notes
001,2026-12-19,uncommitted,place,-171.9,-28604.7,-7.6,0,not routed,24682,"first placement of the full netlist; chain 1 ended 114 um east of its west end and the floorplan check failed"
002,2026-12-19,uncommitted,place,-171.9,-28621.9,-7.8,0,not routed,24682,"chains stitched by 10 um columns; every chain ends at its west end"
003,2026-12-19,uncommitted,place,-212.6,-41510.7,-9.5,0,not routed,24849,"west pins confined beside the logic band; scan_en still had input delays on both clocks"
004,2026-12-19,uncommitted,place,-153.3,-32419.0,-9.0,0,not routed,24692,"baseline with the constraints that time scan_en on core_clk alone; three runs gave the same figures"
005,2026-12-19,uncommitted,place probe,-32.6,-675.0,-10.0,not measured,not routed,24792,"setup repair on run 004's database, outside the flow"
006,2026-12-19,uncommitted,place,-168.0,-18889.8,-10.8,0,not routed,24495,"netlist from the synthesis stage of the make flow; floorplan check and early sign-off pass"
007,2026-12-19,uncommitted,place probe,-21.2,-162.3,-11.3,not measured,not routed,24408,"setup repair on run 006's database, outside the flow"
008,2026-12-20,bcd189e+changes,route probe,not measured,not measured,not measured,0,0,not measured,"router layer adjustments on two scratch trees and run 012's database; 20% on every layer but M6 at 10%; 39 to 45 gcells over the adjusted capacity at the platform's 25%"
009,2026-12-20,bcd189e+changes,place,-47.3,-12882.6,-19.7,not measured,not routed,24381,"LVT netlist placed with RVT barred, before setup repair; without the bar placement moved 36,579 cells to RVT and read -182.3"
010,2026-12-20,bcd189e+changes,place,24.0,0.0,-19.6,0,not routed,24241,"setup repair at placement and a designed scan_en tree; synthesis margin 55 ps; floorplan check and early sign-off pass"
011,2026-12-20,bcd189e+changes,cts,-65.7,-16775.1,5.8,not measured,not routed,24752,"first clock tree with the SRAM clocks tapped apart (446 ps against 268 to 340 ps); 5105 hold cells; scan_en into reg_clk and core_rst_n to the readies fail by the constraints"
012,2026-12-20,bcd189e+changes,cts,-70.0,-16519.9,6.0,0,not routed,24592,"SRAMs on the tree, chains reordered by clock leaf, gate SE leaves rebuilt; 2032 hold cells; 307 ends fail by the constraints and 4 adder ends by up to 10 ps; +18.9 with the reset and scan_en constraints changed"
013,2026-12-20,bcd189e+changes,cts,22.9,0.0,5.4,0,not routed,24533,"reset inputs timed from their pins and crossings into reg_clk bounded by one reg_clk period; every corner meets after the tree; 1677 hold cells"
014,2026-12-20,bcd189e+changes,global route,-78.8,-20736.0,9.0,0,not routed,not measured,"run 012's database; stopped by the global route check (setup floor -45 ps); 301 of 356 failing ends were scan_en into reg_clk under a one core_clk period bound"
015,2026-12-20,bcd189e+changes,route,-54.6,-13323.5,3.8,0,0,24674,"run 014's database forced past the setup floor for the layout checks; sign-off placement, grid, macros and routing pass"
016,2026-12-20,bcd189e+changes,route,16.0,0.0,2.8,0,0,24632,"run 013's database through routing, GDS and views by make; 2 gcells over the adjusted capacity of M4; one corner a session reads SS setup 23.3 and FF hold -4.1 (scan_in[2] to the head of chain 2); sign-off placement, grid, macros and routing pass"
017,2026-12-20,47c88a3+changes,route probe,17.8,0.0,5.6,0,0,25099,"hold margin of 20 ps on global routes closes FF hold with one corner a session (0.5) for 7,982 more hold cells; 15 ps still read -4.4; the margin stays at 10 ps"
019,2026-12-20,be69a54,signoff,11.4,0.0,-6.4,0,0,24632,"first whole sign-off run: 23 checks pass; slack (FF hold on chain heads), ir (4.86%), electrical (port buffers), structure and crossings (configuration), record fail"
020,2026-12-20,5bfa529+changes,route probe,6.8,0.0,2.6,0,0,24683,"port buffers at placement (354 inputs, 108 outputs) and the spacing-only rules of run 021 on the old grid; readings one corner a session"
021,2026-12-20,5bfa529+changes,route,31.3,0.0,8.1,0,0,24634,"make views with runs 020 to 023 and the platform's layer table; rule nets 195 um tapered (13,026 before); make measure: 61.5% of nets within 10%, 500 worst ends +24.2 ps; table refitted; sign-off drop 1.81% VDD, 2.32% VSS; readings one corner a session, hold after the ECO"
022,2026-12-20,5bfa529+changes,ir probe,not measured,not measured,not measured,not measured,not measured,24632,"drop analysis of run 019's database with its sign-off powers and sources; layer by layer and six grids; M7 and M8 at 10.8 um, M9 at 21.6 um and M5 0.216 um wide read 1.76% VDD and 2.08% VSS"
023,2026-12-20,5bfa529+changes,eco,16.3,0.0,3.1,0,0,24703,"final layout with the fitted layer table; 19 input port ends padded to 17 ps at FF on global routes; ECO found no end under 3 ps; readings one corner a session"
024,2026-12-20,5bfa529+changes,signoff,14.5,0.0,6.2,0,0,24703,"layout checks of sign-off and power and ir on the final layout: every layout item passes; slack, electrical and ir read FAIL only on pending rows that nothing fails under; drop 1.84% VDD, 2.38% VSS"
025,2026-12-20,bba4e8d,signoff,14.5,0.0,6.2,0,0,24703,"whole sign-off on run 024's layout with --record: 28 checks pass, record fails only on its own pending row; drop 2.38%"
026,2026-12-20,bba4e8d,signoff,14.5,0.0,6.2,0,0,24703,"whole sign-off on run 024's layout after the record: SIGNOFF PASS, 29 checks; the layer RC targets of the project's own scripts stay missed"
027,2026-12-20,d4ecff5,signoff,14.5,0.0,6.2,0,0,24703,"whole sign-off with the directed bench parts for tile tags, fast pans and output room: SIGNOFF PASS, 29 checks; the layer RC targets stay missed"
028,2026-12-20,86f540f+changes,measure,16.3,0.0,not measured,0,0,24703,"best share of any per-layer capacitance table on the final layout, given routed lengths: 45.6% of the 1,219 nets that run mostly on one layer within 10%"
029,2026-12-20,15efdcd+changes,route,17.9,0.0,1.5,0,0,not measured,"scan enable spines and roots without the spacing rule, rebuilt from placement: spines follow their global routes, but the worst 500 ends read 24.5 ps pessimistic on average (397 over 20 ps); not adopted"
030,2026-12-20,4cd3005,route,18.5,0.0,6.5,0,0,24661,"func, shift and capture constraints and the scan enable tree rebuilt for 10 ns (595 cells, 43.1 um2, against 643 and 128.4); placement +41.5, tree +20.1, global route -2.2; make measure-rc: 64.6% of nets within 10%, 12 of the 500 worst ends over 20 ps, worst 27.4"
031,2026-12-20,4cd3005,signoff,24.0,0.0,3.8,0,0,24661,"first whole sign-off in three modes: slack passes in all 57 items; electrical fails on two HB1 hold cells far from SRAM address pins, crossings on the synchronizer clears in capture, record on new figures"
032,2026-12-20,b8f7875,route,17.2,0.0,2.0,0,0,24672,"design repair and a second hold pass after hold repair on global routes; ECO to FF hold +9.2; electrical, crossings and slack pass (+24.1, +7.3); make measure: 64.0% within 10%, 10 of the 500 worst ends over 20 ps, worst 31.0; stage margins hold"
033,2026-12-20,59db3bc,signoff,24.1,0.0,7.3,0,0,24672,"whole sign-off of run 032's layout with --record: SIGNOFF PASS, 27 checks; lock had no locked folder beside the scratch checkout; power 116.4 mW, drop 2.26%"
034,2026-12-20,74a4373,signoff,24.1,0.0,7.3,0,0,24672,"make signoff from a clean clone: the same netlist and final DEF byte for byte; SIGNOFF PASS, 29 checks with lock and record; scan, reset and views pass; measurements fail on requirement 7 (64.0%, 10 ends over 20 ps)"
035,2026-12-20,74a4373,release,24.1,0.0,7.3,0,0,24672,"signoff run --release on run 034's build: SIGNOFF PASS, 29 checks, nothing listed as open; the requirement 7 rows are the project's own"
036,2026-12-20,0939838,release,24.1,0.0,7.3,0,0,24672,"release 1.0: make signoff from a clean clone and signoff run --release on commit 0939838 (release 1.0, named by its hash): SIGNOFF PASS both, nothing open; final DEF as run 032; measurements fail on requirement 7 alone"
037,2026-12-20,9fecf05,eco-signoff,24.1,0.0,-26.2,0,not run,not read,"first sign-off of the 1.1 ECO without function and decks: equivalence with the patched netlist and crossings pass; removal of the synchronizer clears 26 ps short in shift and capture (R37); frozen lists no removed cell yet"
038,2026-12-20,93c33c4,eco-signoff,24.1,0.0,-7.3,0,not run,not read,"delay cells ahead of the clears on placement estimates: removal passes at SS, 7 ps short at TT and FF; routing check killed for memory"
039,2026-12-20,871df4e,eco-signoff,24.1,0.0,3.7,0,not run,not read,"clears stage after the route on its extraction: slack and frozen pass; 160 cells added, 58 removed, 0 moved, 328 nets routed again"
040,2026-12-20,f1d924a,eco-signoff,24.1,0.0,2.8,0,not run,24681,"handshake round after every register reset (R38): read data cones copied; equivalence, rtl, slack, routing, power and drop pass; frozen list and goals still at run 039's counts"
041,2026-12-20,dbcdeb1,signoff,24.1,0.0,7.3,0,0,24672,"whole sign-off of the 1.0 configuration on the 1.0 database rebuilt on a new machine: SIGNOFF PASS, 29 checks, every recorded figure as in run 033"
042,2026-12-20,a29f9fd,eco-signoff,24.1,0.0,2.8,0,0,24681,"whole sign-off of the 1.1 ECO with --record: SIGNOFF PASS, 29 checks; 350 cells added, 242 removed, none moved; scan, reset and views pass; measurements miss requirement 7 (63.5%, 10 ends over 20 ps, worst 31.4); stage margins hold"
043,2026-12-20,619215e,signoff,24.1,0.0,2.8,0,0,24681,"release 1.1: make signoff from a clean clone: SIGNOFF PASS for 1.0 (29 checks) and 1.1 (30 checks, record included); both final DEFs byte for byte as in the working tree; scan, reset and views pass; measurements fail on requirement 7 alone"
044,2026-12-20,619215e,release,24.1,0.0,2.8,0,0,24681,"release 1.1: signoff run --release on the ECO configuration of run 043's build: SIGNOFF PASS, 30 checks, nothing open; the requirement 7 rows are the project's own"
045,2026-12-20,c855fd6,power,,,,,,,"power breakdown of run 044 (1.1 database) by group and kind: SRAM clock pins 29.59 mW of 116.37 mW; chip-enable duty 0.215 to 0.228; gating saves 23.06 mW, 93.31 mW expected"
046,2026-12-20,c855fd6,power-trial,,,,,0,,"trial of the SRAM clock gates on scratch copies of the 1.1 database: on the leaf 238 delay cells, in place of the leaf buffer 23 (ICGx5 at the two inner SRAMs, whose ICGx8DC gates gave 61 and 76 ps of TT slew); the parent arrangement taken"
047,2026-12-20,6fdea01,power-signoff,24.1,0.0,2.4,0,0,24686,"whole sign-off of the 1.2 ECO with --record: SIGNOFF PASS, 30 checks; 33 cells added, 10 removed, 402 nets rerouted, none moved; power 92.85 mW (116.37 on 1.1); SRAM input hold 2.39 ps at FF, seven pins under 5 ps"
048,2026-12-20,4e2abce,power-final,24.3,0.0,2.8,0,0,24687,"final 1.2 ECO with 30 delay cells: slack, clocks, electrical pass; worst SRAM input hold 4.99 ps; moved-SRAM copy fails the goal; views, scan, reset pass; requirement 7 63.8%, 11 ends, 30.7 ps; block rate 127.81 mW (1.1) and 106.31 mW (1.2)"
049,2026-12-20,b784177,signoff,24.3,0.0,2.8,0,0,24687,"release 1.2: make signoff from a clean clone: SIGNOFF PASS for 1.0 (29 checks), 1.1 (30) and 1.2 (31, record included); power 92.86 mW (goal 95); released DEFs of 1.0 and 1.1 byte for byte; scan, reset and views pass; measurements fail on requirement 7 alone"
050,2026-12-20,b784177,release,24.3,0.0,2.8,0,0,24687,"release 1.2: signoff run --release on the 1.2 configuration of run 049's build: SIGNOFF PASS, 31 checks, nothing open; the requirement 7 rows are the project's own"
051,2026-12-20,456bf65,power-window,,,,,,,"steady part of the workload run printed by the 1.2.1 bench patch: 964.903 to 2622.919 ns in both simulators (19 blocks at 96 cycles); 106.31 mW, drop 1.87% VDD and 2.43% VSS over it; halves 106.1 and 106.5 mW; a moved bound fails its goal; a vector held to 101 cycles fails the new check"
052,2026-12-20,fbb5e30,power-signoff,24.3,0.0,2.8,0,0,24687,"whole sign-off of the 1.2.1 configuration with --record: SIGNOFF PASS, 30 checks; power 106.31 mW at the block rate (goal 108); drop 1.87% VDD, 2.43% VSS; 13 goals pass"
053,2026-12-21,bb24342,signoff,24.3,0.0,2.8,0,0,24687,"release 1.2.1: make signoff from a clean clone: SIGNOFF PASS for 1.0 (29 checks), 1.1 (30) and 1.2.1 (31, record included); 106.31 mW and drops 1.87%/2.43% at the block rate; final DEFs of 1.0, 1.1 and 1.2 byte for byte; scan, reset and views pass; measurements fail on requirement 7 alone; make ci beside it 13 passed in 982 s"
054,2026-12-21,bb24342,release,24.3,0.0,2.8,0,0,24687,"release 1.2.1: signoff run --release on the 1.2.1 configuration of run 053's build: SIGNOFF PASS, 31 checks, nothing open"
055,2026-12-21,7b22dfb,bench,,,,,,,"short register reset: reg_reset_short fails on the 1.2.1 RTL (14 and 36 errors at reg_clk 10 and 97 ns; every block between Rc and the round of the defaults gives the abandoned set) and passes on 1.3, in Poppy and Verilator; clock_stops now asserts the defaults with reg_clk stopped; all 17 runs of the 1.3 list pass in both simulators"
056,2026-12-21,b6cdebd,eco-signoff,24.3,0.0,2.8,0,0,,"first whole sign-off of the 1.3 configuration: SIGNOFF FAIL on exceptions alone, the bound from reg_rst_n to the request synchronizer matches no path since the timer follows no clear arc (347 ps read with clear arcs followed); 2 cells added, 5 nets rerouted, 0 moved; 106.31 mW; figures discarded"
057,2026-12-21,6dd8e28,eco-signoff,24.3,0.0,2.8,0,0,,"whole sign-off of the 1.3 configuration with --record: SIGNOFF PASS, 30 checks; setup +24.3 ps, hold +2.8 ps, 106.31 mW, drop 1.87% VDD and 2.43% VSS as in 1.2.1; final netlist equivalent to the 1.3 RTL; measurements, views, scan and reset pass, requirement 7 missed as in run 048"
058,2026-12-21,b5096ec,signoff,24.3,0.0,2.8,0,0,,"release 1.3: make signoff from a clean clone: SIGNOFF PASS for 1.0 (28 checks), 1.1 (29), 1.2.1 (31) and 1.3 (31, record included); lock not applicable in the 1.0 and 1.1 runs, with no locked limits beside the clone at their start, and passed in lock-only runs after; final DEFs of 1.0, 1.1 and 1.2 byte for byte, 1.3 that of run 057; final netlist equivalent; scan, reset and views pass; measurements fail on requirement 7 alone; make ci beside it on 16648b9 15 passed in 1568 s"
059,2026-12-21,b5096ec,release,24.3,0.0,2.8,0,0,,"release 1.3: signoff run --release on the 1.3 configuration of run 058's build: SIGNOFF PASS, 31 checks, nothing open"
060,2026-12-21,b5096ec,probe,,,,,,,"port timing in RTL simulation (scratch probe, 1.3 RTL): update length within more than 6 Tr + 4 Tc and at most 8 Tr + 7 Tc at every ratio tried (8 reg_clk cycles at the func clocks, 25 to 33 at a quarter); update_pending falls one edge after the register side sees the acknowledge (first 0 at 5 reg_clk edges at the func clocks); fills leave the path after T + 2; the fill_ready rule held at 9.92 M edges"
