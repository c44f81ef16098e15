=================
020: port buffers
=================

Run 019 failed ``electrical`` because the flow never buffered its ports::

  fail port_buffers: 70 ports meet logic with no buffer or pad between: config_ack, config_addr[0], ...

Most of the 70 were on the register port (``config_addr``, ``config_wdata``, ``config_rdata``,
``config_req``, ``config_ack``), the rest were handshake and fill address pins and three
``scan_out`` pins. The 402
ports that did have a buffer got it from repair, which buffers a port only where its slew or
load calls for it.

Fix
===

The placement stage now runs ``buffer_ports`` with BUFx2_ASAP7_75t_L right after the scan
chains are stitched. By then ``scan_in`` and ``scan_out`` are wired to their chains, so they get
a buffer too: 357 input and 108 output buffers (the log lines are in
``tools/logs/020-port-buffers.txt``).

Clock ports and ``test_mode``, which the functional constraints hold at 0, get none. The scan
enable tree takes the buffer on ``scan_en`` out again and drives its two spines from the pin, so
that port meets two buffers. ``config_wdata[31:28]`` have no load and stay bare, and sign-off
leaves them out.

A first route with the port buffers and the rules of run 021, still on the old grid, read
6.8 ps of SS setup and 2.6 ps of FF hold one corner a session, with no router violations. That
is the row of run 020 in the table of runs.

Results
=======

The figures come from the layout that ``make views`` built with every change of runs 020 to
023, and from the sign-off run of run 024 on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 019
     - Run 024
   * - Ports that meet logic with no buffer (sign-off)
     - 70
     - 0
   * - Setup, func SS (ps)
     - 11.4
     - 14.5
   * - Output setup, func SS (ps)
     - 236.5
     - 134.8
   * - Output hold, func FF (ps)
     - 35.6
     - 49.6
   * - Placed cells
     - 53,218
     - 53,749
   * - Cell area (um2)
     - 8,921
     - 8,999

Every port budget holds in both modes at every corner, and ``make check-floorplan`` finds all
479 pins on their sides. Hold repair later resized some port buffers into delay cells, for
example the one on ``scan_in[7]``.

The cell next to a pin lies a median 4.5 um from it, but 153 of the 472 buffered ports have
their first cell more than 20 um in, 140 of them the input buffers themselves. Timing repair
moves cells toward their loads and does not leave the port buffers out. A try with the layout
tool's own setting that keeps input buffers at their pins left 152 of them as far in and cost
14 ps of setup at SS, so it was dropped. Sign-off asks only that a buffer stands between port
and logic, which holds.
