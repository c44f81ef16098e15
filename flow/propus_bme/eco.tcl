# ECO settings of propus_bme

# Hold at FF on the extracted route (ps)
# Sign-off read an SRAM write data end 2.3 ps worse than the routing stage's own extraction in
# run 019, so ends under 3 ps get a delay cell.
set eco_hold_margin 3.0
# An ECO mends a few ends. More than this many points to the route's own repair.
set eco_end_limit 50

# The ECO is saved only if FF hold meets this after the second extraction (ps)
set eco_hold_floor 0.0
