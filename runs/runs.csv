run,date,commit,stage,WNS,TNS,hold,overflow,DRC,area,notes
001,2026-12-19,uncommitted,place,-171.9,-28604.7,-7.6,0,not routed,24682,"first placement of the full netlist; chain 1 ended 114 um east of its west end and the floorplan check failed"
002,2026-12-19,uncommitted,place,-171.9,-28621.9,-7.8,0,not routed,24682,"chains stitched by 10 um columns; every chain ends at its west end"
003,2026-12-19,uncommitted,place,-212.6,-41510.7,-9.5,0,not routed,24849,"west pins confined beside the logic band; scan_en still had input delays on both clocks"
004,2026-12-19,uncommitted,place,-153.3,-32419.0,-9.0,0,not routed,24692,"baseline with the constraints that time scan_en on core_clk alone; three runs gave the same figures"
005,2026-12-19,uncommitted,place probe,-32.6,-675.0,-10.0,not measured,not routed,24792,"setup repair on run 004's database, outside the flow"
006,2026-12-19,uncommitted,place,-168.0,-18889.8,-10.8,0,not routed,24495,"netlist from the synthesis stage of the make flow; floorplan check and early sign-off pass"
007,2026-12-19,uncommitted,place probe,-21.2,-162.3,-11.3,not measured,not routed,24408,"setup repair on run 006's database, outside the flow"
