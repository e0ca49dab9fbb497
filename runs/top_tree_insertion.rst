Top clock tree without the lanes' insertion balancing
====================================================

Runs of 2026-12-24, on the placed top of the ``make signoff`` sitting of commit 188d0ca (its ``3_place.odb``, on the lane views of the lane rebuilt on 2026-12-23). Each trial is the top's own tree step (``make -f flow/top/top.mk top-cts``, 4 threads, the top's ``post_cts.tcl`` with its scan_en delay, port-skew step and repair) on a copy of that build folder, with ``CTS_ARGS`` given on the command line. The stock tree's figures are those of the sitting's own ``top-cts`` step; the trial with ``-delay_buffer_derate 0.5`` gave the very same database (34,043 cells, the same slacks), so both are one column below.

Cause
-----

The lanes' timing views carry their clock tree path (SS: ``min_clock_tree_path`` 221.8 ps rise, ``max_clock_tree_path`` 370.8 ps rise, ``build/lane/views/zfp_lane_slow.lib``). The tree builder balances the register tree against the lane pins with that delay added. On the stock tree it did so with 93 ``delaybuf_*`` BUFx24 cells in chains of up to 26, and behind the clock gates it overshot. The worst hold path of the tree database at SS (a separate ``sta`` session on the database, placement parasitics, clock wires estimated as M5, the functional SDC) runs from the feedback SRAM ``u_feedback.g_ram[2].u_sram.u_ram`` to ``u_dispatch.channel[1][50]``: the SRAM's clock arrives at 1,013 ps through 26 delay buffers, the capturing register's at 1,714 ps through 17 delay buffers, two wire buffers of 172 and 180 ps and the fetch clock gate, and the path misses hold by 305.5 ps in that session.

Results
-------

Register clock arrivals are at SS on placement parasitics in the session above (3,089 register clock pins, SRAM pins not counted). Slacks and counts are the tree step's own log lines (``4_1_cts.log``).

.. list-table::
   :header-rows: 1

   * - Figure
     - stock tree (and ``-delay_buffer_derate 0.5``)
     - ``-no_insertion_delay``
   * - delay buffers from the tree builder
     - 93
     - 0
   * - register clock arrival at SS: min / mean / 90th percentile / max (ps)
     - 104.1 / 842.5 / 1,221.6 / 1,427.7
     - 105.4 / 383.7 / 515.8 / 555.1
   * - lane clock pins at SS, lanes 0 to 3 (ps)
     - 540.4, 625.9, 620.2, 537.2
     - 357.6, 289.7, 287.1, 345.9
   * - worst slack before repair, setup / hold (ps)
     - -41.03 / -401.30
     - -74.55 / -123.70
   * - scan_en hold before its root delay, and stages added
     - -220.0 ps, 33 BUFx2
     - -32.9 ps, 13 BUFx2
   * - hold endpoints found by the repair
     - 2,617
     - 2,130
   * - hold buffers in the tree database
     - 19,214
     - 4,642
   * - cells after the tree step
     - 34,043
     - 19,380
   * - worst slack after repair, setup / hold (ps)
     - -12.74 / -132.49 (RSZ-0064: not all hold checks repaired)
     - +52.51 / +14.09

Without the balancing, the lane registers are clocked later than the top's by the lanes' own insertion, as design review R6 foresaw; the views' arcs carry it, so the repair sees and mends the paths into the lanes, and the whole top then needs a quarter of the hold buffers. The top's flow takes the flag from commit 2eee5fc (``flow/top/config.mk``), and ``make signoff`` was resumed on it. These are tree-stage figures: routing and sign-off of this tree are in runs/signoff_make.rst and the README.

Session used for the arrivals
-----------------------------

Run with the flow's ``run`` target on each trial's ``4_cts.odb`` (``DIAG_ODB``), 2 threads; the script was kept outside the repository::

    source $::env(SCRIPTS_DIR)/load.tcl
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $::env(DIAG_ODB)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set ::clock_tree_built 1
    set ::env(SCAN_EN_FREE) 1
    read_sdc constraints/zfp_top_func.sdc
    # arrival_max_rise of every */CLK pin and of u_lane*/core_clk, then
    # find_timing_paths -path_delay max and min, 3 endpoints per group

The arrivals were printed once for the session, with the slow corner's values; the fast corner's lines of that script repeat the slow arrivals and are not used here.
