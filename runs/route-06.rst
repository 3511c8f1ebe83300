route-06: scan_en tree held, hold margin 0.15 ns
================================================

The scan_en tree of route-05, with its leaves in the fences, was held from
repair on both cells and nets (flow/scan_stitch.tcl), and HOLD_SLACK_MARGIN
went from 0.1 to 0.15 ns. The lead was aimed at 1.2 ns in a window of 1.05 to
1.45 ns.

The run routed with setup +0.284 ns and failed hold in the flow's own report::

    check_route: hold -0.0142838 FAIL
    Startpoint: scan_in[3] (input port clocked by clk)
    Endpoint: u_field_table.u_table_bank[7].u_sram.write_data_q[1]$_DFF_P_
    Corner: fast

Three memories ended outside the window: banks 0 and 1 at 0.31 and 0.51 ns,
bank 2 at 1.92 ns. Their last pick, after the fourth round, was never timed,
and two of them were worse than their first pick.

The port budgets count from the mean clock arrival, and the flow's constraints
had last been read before the tree's repair. The repair at global route now
reads them again first (flow/post_global_route.tcl). The memory clock search
keeps what each tap gave and returns a memory that is still outside the window
after six rounds to its best tap.
