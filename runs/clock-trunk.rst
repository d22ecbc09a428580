Top clock trunk and flat timing
===============================

Flat timing across the levels failed at the top's ports only (setup -29.8 ps into ``scan_out``,
hold down to -35.0 ps from inputs), while the top alone passed. The tree builder had placed the
partitions' clock pins at 127 to 274 ps (slow corner) and balanced the top's own registers against
the insertion delay in the partitions' views. The partitions' registers then sat at 467 to 539 ps,
the top's own at 524 ps and ``axi_clk``'s at 579 ps, 55 ps late, because its balancing loop had
stopped at its step limit. The flat script also took its port budgets from the mean over all
85,121 registers (482 ps), where the top's sign-off counts from the top's own registers (524 ps),
so every port path moved by 42 ps at slow and 28 ps at fast.

Two changes fixed it. The top now has a designed ``core_clk`` trunk, described in the
specification (Clocking, Core clock trunk), which reads each partition's insertion delay off its
routed database and delays every group of the top's registers to the latest partition at both
corners. The flat script counts port budgets from the top's own registers, as the top's sign-off
does, and fails if the reference it hands the timer is not that mean. It was seen to fail on a
constraint file whose reference is a slice register (611.9 ps against 526.7 ps) and on the old
script (521.0 ps against 526.7 ps).

The development runs below were made on the layouts of commit b7bc164 with only the top rebuilt.
The old layout with the fixed script alone gave +9.9 ps setup and +22.1 ps hold in the functional
mode at the slow corner, so the reference was the cause of the ``scan_out`` misses and the scan
chains stay as they were.

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS before (ps)
     - Hold WNS before (ps)
     - Setup WNS after (ps)
     - Hold WNS after (ps)
   * - func, slow
     - -29.8
     - -16.2
     - +9.9
     - +29.8
   * - func, fast
     - +183.5
     - -24.5
     - +188.1
     - +6.9
   * - shift, slow
     - +7550.2
     - -35.0
     - +7465.4
     - +29.8
   * - shift, fast
     - +7763.5
     - -26.7
     - +7724.2
     - +2.5

.. list-table::
   :header-rows: 1

   * - Clock figure (``make clock-report``), ps
     - Before, slow
     - Before, fast
     - After, slow
     - After, fast
   * - mean over every register, flat
     - 481.7
     - 291.1
     - 521.1
     - 318.9
   * - mean over the top's own registers
     - 523.7
     - 319.1
     - 534.2
     - 323.9
   * - ``axi_clk`` mean
     - 578.5
     - 336.6
     - 534.8
     - 330.1
   * - partition pins, earliest to latest
     - 127.1 to 274.2
     - 71.2 to 164.5
     - 176.4 to 272.1
     - 114.0 to 168.1
   * - partitions' register means
     - 467.2 to 539.3
     - 275.1 to 323.9
     - 516.5 to 538.6
     - 317.9 to 327.5

The top alone, sign-off's ``--only slack,electrical,clocks`` on that layout: setup +17.8 ps, hold
+3.0 ps (shift mode, fast corner, from ``s_axi_awaddr[14]``), clock-pin slew 28.2 ps at the typical
corner, port-register skew 24.7 ps, 0 router markers. An earlier trial put the clock gates' delay
chains ahead of the gates and failed hold by 0.7 ps at sign-off, from ``arr3_valid`` into its edge
register's gate enable, so the chains now follow the gates.

What stays weak: the balance is set on global routes, and after detailed routing the top's mean is
13 ps after the flat mean at slow and 5 ps at fast. The groups lie 22.6 ps apart at slow and 15.5
ps at fast, because the partitions' trees and the top's delay chains scale differently between the
corners. The hold margins at the top's inputs are a few picoseconds.
