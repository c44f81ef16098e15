=======================================
028: how far a per-layer table can get
=======================================

Requirement 7 is still missed on the final layout: 63.7% of the routed nets over 20 um have
a global route estimate within 10% of extraction, against 90% (run 021). Run 021 put the rest
down to coupling. This run measures how much of the miss any per-layer table must keep, with
a new script, ``flow/measure/layer_rc_bound.tcl``, which ``make measure-rc`` now runs after the
correlation on the same data.

Method
======

The script takes the signal nets over 20 um that have at least 80% of their routed length on
one layer (1,219 of 7,367) and divides each net's extracted capacitance by its routed length,
so that no global route error is left. For every layer it then finds the single capacitance
per um that puts the most of these nets within 10% of extraction. A real estimate does worse,
because it also carries the global route's length and layer errors. The other layers' share
of each net, at most a fifth of its length, is ignored.

Result
======

From ``build/measure/rc.bound.txt`` on the final layout, with the routing stage's database::

  layer    nets      p10   median      p90     best
  M2         47    0.105    0.176    0.258    29.8%
  M4        314    0.115    0.185    0.238    35.4%
  M5        162    0.140    0.171    0.225    51.9%
  M6        671    0.142    0.205    0.241    49.9%
  all      1219                                45.6%

The extracted capacitance per um of nets on the same layer spreads by a factor of about two,
from 0.14 to 0.24 fF/um on M6, depending on their neighbors. The best table therefore puts
45.6% of these nets within 10%, against the 63.7% that the fitted table gives over all nets.
The all-net share is higher, we think because most nets mix several layers and average part of
the spread away. With the limit raised to 95% of the length on one layer (164 nets) the best
share was 46.3%, tried once by hand and not kept.

These 1,219 nets are 16.5% of the 7,367, and at best 556 of them fall within 10%. To reach
90% of all nets, 6,631, a per-layer table would need 6,075 of the other 6,148 nets within
10%, which is 98.8%, where the fitted table gets 63.7% over all nets. We therefore see no
fourth fit that could meet the target on this layout, and made none. The item stays in
``signoff/pending`` with this cause.
The slack target, 18 of 500 ends over 20 ps with the worst at 23.1 ps, is a separate miss
whose cause run 021 gives.

Not run
=======

The bound was not measured on a layout with other routing density, since the floorplan is set
by the specification's utilization and outline.
