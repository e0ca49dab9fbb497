Top sign-off on the global-route database
=========================================

``zfp_top`` was run through sign-off on its global-route database, because detailed routing had not finished and the lane has no GDS. The lane's views come from its clock tree database, so the levels check has no lane run to accept.

::

   signoff run signoff/zfp_top.toml --out build/signoff/zfp_top -D stage=5_1_grt --record

``[vars] stage`` names the database, ``6_final`` unless given. The run took 10 min 12 s on the shared machine.

Configuration
-------------

A first run on the placed database found two faults in the configuration, both fixed in ``signoff/zfp_top.toml``:

::

   fail unlisted/func: 64 crossings with no [[crossing]] entry: u_lane0.reg_rsp_data[31] (asynchronous) to u_control.response_data[31] (core_clk) ...
   fail synchroniser/u_stream_rx.write_gray: u_stream_rx.read_pointer: matches no crossing that an earlier entry has not taken
   fail unread_input: 28 unread inputs not listed under [[allow]] what = "unread_input": s_axis_tdata[100] ...

Bits 31:16 of each lane's register response are constant zero inside the lane, so the lane's view has no arc for them and the crossing search takes them as asynchronous. They are listed as ``static``. ``u_stream_rx.read_pointer`` reaches no synchronizer and left the list. No packet format reads bits 127:100 of a stream beat, so those 28 inputs are listed as unread.

Results
-------

::

   SIGNOFF OPEN zfp_top (not signed off): 14 passed; open: grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
   * - lock, placement, size, structure, design, equiv, crossings, macros, bench, coverage, gatesim, rtl, mutants, goals
     - pass
   * - corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, power, ir
     - open, the database holds no routed net to extract
   * - routing
     - open, 27,704 of 27,956 signal nets are not routed yet
   * - drc, lvs
     - open, no ``6_final.gds``
   * - grid
     - open, 4,868 supply pins of buffers from the global-route repair are on no net
   * - levels
     - open, the lane has no ``6_final.gds``
   * - frozen, antenna, rebuilt, faults
     - not applicable

The mutants check caught the required share, with survivors in ``zfp_stream_tx`` and the lane's register file and sequencer. Every open check has its row in ``signoff/pending``, and ``runs/signoff.csv`` holds the run's figures.

Not covered
-----------

Nothing of timing, power or the static drop was judged, and the [power] sources (the crossings of the SoC's M8 straps with the top's M7 straps) have not been read by a run that reached the ir check.
