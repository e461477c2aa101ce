Inserted cells of run handoff by purpose
========================================

Every buffer, inverter and delay cell that the flow inserted into run
handoff's final database was sorted by what it serves, before any trial of
the hold recovery. ``checks/cell_purpose.py`` lists the cells that are not in
the synthesized netlist, takes each one's purpose from the name that
OpenROAD gives it, and sorts each hold buffer by the ends of its chain of
buffers. A chain from a flop output that ends only at scan inputs is a scan
hop, a chain that starts at an input port or ends at an output port is a
port path, and every other chain is a functional path. The power is that of
the workload's full-load window at each corner, read from the VCD that
``make power`` wrote, on the final parasitics. The script fails on an
inserted cell whose name it cannot sort. With one hold buffer renamed in a
copy of the tree-stage database it printed
``cell_purpose: FAIL unknown purpose: 1 inserted cells named mystery*, such as mystery4288``.

Commands, on the database of run handoff (commit d19f2ec)::

   python3 checks/cell_purpose.py 6_final.odb --synth synth.v --spef 6_final.spef \
     --vcd power/load.vcd --corner TT --power-report power/power_load_tt.rpt
   python3 checks/cell_purpose.py 5_cts.odb --synth synth.v

The standard-cell total of the same session, 40.220 mW at TT and 33.617 mW at
SS, agrees with the full-load reports of ``make power`` (40.215 mW and
33.615 mW).

.. list-table:: Final database, full load at TT (mW)
   :header-rows: 1
   :widths: 34 10 12 12 12 10

   * - Purpose
     - Cells
     - Area (um2)
     - Endpoints
     - Power
     - Share
   * - Clock tree
     - 848
     - 157.76
     -
     - 4.6844
     - 11.65%
   * - Hold on scan hops
     - 1,764
     - 128.60
     - 1,393
     - 0.0765
     - 0.19%
   * - Hold on functional paths
     - 105
     - 7.65
     - 372
     - 0.0090
     - 0.02%
   * - Hold at ports
     - 331
     - 24.13
     - 5,363
     - 0.0458
     - 0.11%
   * - Slew, capacitance and fanout repair
     - 4,098
     - 1,005.79
     -
     - 5.6156
     - 13.96%
   * - Setup repair
     - 349
     - 35.02
     -
     - 0.1460
     - 0.36%
   * - Port buffers
     - 118
     - 8.84
     -
     - 0.0227
     - 0.06%
   * - Tie copies
     - 67
     - 2.93
     -
     - 0.0000
     - 0.00%
   * - All inserted cells
     - 7,680
     - 1,370.71
     -
     - 10.5999
     - 26.35%

At SS the inserted cells take 8.556 mW of 33.617 mW: clock tree 3.814, repair
4.497, setup 0.120, hold on scan hops 0.062, on functional paths 0.007 and at
ports 0.036, port buffers 0.020 mW.

.. list-table:: Tree-stage database, counts and area
   :header-rows: 1
   :widths: 40 15 20 15

   * - Purpose
     - Cells
     - Area (um2)
     - Endpoints
   * - Clock tree
     - 848
     - 157.76
     -
   * - Hold on scan hops
     - 1,683
     - 122.69
     - 1,347
   * - Hold on functional paths
     - 103
     - 7.51
     - 261
   * - Hold at ports
     - 329
     - 23.98
     - 5,361
   * - Slew, capacitance and fanout repair
     - 4,007
     - 992.64
     -
   * - Setup repair
     - 87
     - 8.76
     -
   * - Port buffers
     - 118
     - 8.84
     -
   * - Tie copies
     - 67
     - 2.93
     -
   * - All inserted cells
     - 7,242
     - 1,325.10
     -

Reading
-------

The tree stage inserted 1,683 of the final 1,764 hold buffers on scan hops,
and those buffers serve 1,393 scan inputs. They are 9.4% of the inserted
area but only 0.19% of the full-load power at TT, because each sits on the
scan branch of its flop's output, and in this workload most of those outputs
change in few cycles. Their saving is therefore mostly area. The largest
inserted group is the slew, capacitance and fanout repair of placement, 4,098
buffers with 1,006 um2 and 5.6 mW, most of them large BUFx16f and BUFx12f
drivers (named ``wire`` and ``load_slew``). The hold buffers on ports are
mostly three buffers on the ``scan_en`` tree, which reach all 5,217 SE pins.

The clock tree cells and the repair buffers take the hierarchy of the
unit that they sit in, so the 8.862 mW of standard-cell power that
``make power`` puts outside the units is not these cells.

Not done: the endpoint counts are timing endpoints in each buffer's fanout,
and one functional endpoint is the output of an inverter
(``u_ingress/_7925_/Y``), which was not traced further.
