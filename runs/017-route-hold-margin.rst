=================================
017: hold margin on global routes
=================================

Run 016 met hold at FF in the routing stage's own reading (2.8 ps), but a session with
the FF corner alone, as sign-off times it, read -4.1 ps at one end: the SI pin of the head
of scan chain 2, fed from ``scan_in[2]``. Run 017 routed run 013's database again with the
hold margin on global routes raised from 10 ps to 15 and 20 ps, to see what closing that
end would cost.

.. list-table::
   :header-rows: 1

   * - Hold margin (ps)
     - Hold cells added on global routes
     - Cells, taps and SRAMs (um2)
     - FF hold, both corners loaded (ps)
     - FF hold, FF alone (ps)
     - SS setup, SS alone (ps)
   * - 10 (run 016)
     - 1,384
     - 24,632
     - 2.8
     - -4.1
     - 23.3
   * - 15
     - 4,351
     - 24,806
     - 4.0
     - -4.4
     - 20.6
   * - 20
     - 9,366
     - 25,099
     - 5.6
     - 0.5
     - 19.9

The two readings differ on port paths. A port's input delay counts from a register chosen
near the mean clock arrival, and with both corners loaded one register has to serve both.
Here its FF arrival is 170.0 ps against the FF mean of 163.1 ps, so the stage reads this
end 6.9 ps better than sign-off does. The head of chain 2 is also clocked late, 29 ps after
the FF mean::

  163.11  163.11   clock network delay (propagated)
    0.00  163.11 v input external delay
    8.93  172.04 v scan_in[2] (in)
   32.22  204.26 v hold10371/Y (HB2xp67_ASAP7_75t_R)
    0.03  204.30 v u_config_core.weight[29]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
  192.15  192.15   clock network delay (propagated)
   10.00  202.15   clock uncertainty
    6.23  208.38   library hold time
                   -4.09   slack (VIOLATED)

A margin of 20 ps closes the end, but it pads every end and adds 7,982 hold cells for one
port path. We keep 10 ps, and the miss stays open until the chain head's clock or its port
path is mended where it arises.

The runs with 15 and 20 ps used copies of the settings in a scratch folder and are not
kept in the flow.
