scan_en in the shift mode, the lane response crossing, and the block's hand-off views
======================================================================================

Three faults in the constraints, the sign-off configuration and the flow, mended in 37fcc10, b71e386, fd9b02f and 1a47c40, and each mend shown by a check that fails before it. The build folder of the earlier sessions was gone on 2026-12-23 at 20:37 UTC, so every figure below comes from databases built that evening: a trial in the working checkout (``make lane-place``, ``make lane-cts``, ``make lane-views LANE_STAGE=4_cts``, the lane's outline from its tree database, then ``make top-place`` and ``make top-cts``), which stands for no routed layout, and the ``make signoff`` run started from a clean clone of 37fcc10 at 20:52 UTC (runs/signoff_make.rst).

scan_en
-------

Before 37fcc10 both shift SDCs held ``scan_en`` at 1 by case analysis, the functional SDCs cut it in the flow and held it at 0 in sign-off, so no mode timed its change between shift and capture. Now the shift SDCs time it like every other port (40% of the 10 ns period, minimum 0), the flow cuts only its setup so that hold repair sees it, and a timing view session times it in full so that the lane's Liberty carries its arcs.

``tests/scan_en/scan_en_timing.tcl`` (``make scan-en-timing``) traces the pins that ``scan_en`` drives through buffers and requires a timed setup and a timed hold path from the port to each, in the shift mode as sign-off reads it. On the trial's tree databases, with placement estimates:

.. list-table::
   :header-rows: 1

   * - Database
     - Shift SDC
     - Pins timed
     - Setup worst (SS / FF)
     - Hold worst (SS / FF)
     - Verdict
   * - lane ``4_cts``
     - before 37fcc10
     - 0 of 7,648
     -
     -
     - FAIL
   * - lane ``4_cts``
     - 37fcc10
     - 7,648 of 7,648
     - +1,899.7 / +3,718.4 ps at ``g_cmac[2].u_cmac/u_product_gate/u_icg/SE``
     - +48.4 / -7.4 ps (``u_store/write_word[22]``), before the hold repair that now sees these paths
     - PASS
   * - top ``4_cts``
     - before 37fcc10
     - 0 of 3,093
     -
     -
     - FAIL
   * - top ``4_cts`` (hold repair left out, see below)
     - 37fcc10
     - 3,093 of 3,093 (the four lanes' ``scan_en`` pins among them)
     - +954.7 / +3,106.8 ps at ``u_lane3/scan_en``
     - +46.3 / -145.9 ps at ``u_dispatch.channel[1][9]/SE``
     - PASS (the check counts timed paths; slack is sign-off's to judge)

The lane's view written from that tree database (``zfp_lane_fast.lib``) now has a hold and a setup arc on ``scan_en`` against ``core_clk``: hold 179.8 / 187.9 ps (rise / fall), setup 1,844.7 / 1,894.0 ps. The setup figure is far above the scan inputs' (-131.9 ps) because the placement's design repair buffered the ``scan_en`` net, whose setup the flow does not time, as a chain: the worst shift path in the lane runs from the port through three hold buffers, the port buffer and 30 ``BUFx5``/``BUFx6f`` stages of about 125 ps each (``place13142`` to ``place13181``) to ``g_cmac[2].u_cmac/u_product_gate/u_icg/SE``, arriving 3.8 ns after the input delay at SS, and still meets setup at the 10 ns shift period with 1,899.7 ps. The chain comes from the lane's placement, unchanged by these mends; a buffer tree for ``scan_en`` would take most of it away, and has not been tried.

At the top, hold from ``scan_en`` read -195.2 ps on the trial's tree database before repair. Endpoint by endpoint, hold repair would have buffered thousands of SE pins, so ``flow/top/scan_en_delay.tcl`` (in the tree step, before hold repair) puts BUFx2 stages between the port's input buffer and the ``scan_en`` tree until the worst ``scan_en`` hold is at least the margin: 23 stages for 20 ps (+26.8 ps), 32 stages for the 100 ps kept since 1a47c40 (+108.5 ps). Both figures are on the tree step's M5 clock wire estimate; on the platform's estimate the same 23-stage database reads -145.9 ps at FF at ``u_dispatch.channel[1][9]/SE``, whose clock arrives 425 ps after the mean there, hence the wider margin. The trial's hold repair after the chain found 2,769 endpoints and stopped at its buffer limit (``RSZ-0060``, 13,950 buffers), as it had done without the chain (2,969 endpoints, 13,937 buffers): the worst are the mapper port's registers (-317.3 ps at ``u_map_port.map_rd_valid/SI``), clocked late against the lanes' tree views of the trial. That trial says nothing of the routed lane's views, and no top has been built on them since the mend.

Crossings
---------

``signoff run ... --only crossings -D stage=3_place`` on the trial's placed top (``build/signoff/diag_cross_*``):

- ``signoff/zfp_top.toml`` of b71e386 with the lane's views as written: the 64 static crossings of ``u_lane*.reg_rsp_data`` name bits 16 to 31 only, in both modes (``crossings.tsv``: entry ``static/u_lane*.reg_rsp_data[16]``). The shift mode also found the reset ports at the four synchronizers' first stages with no entry, since ``scan_en`` now switches there; fd9b02f gives the reset entry both modes.
- A copy of the lane's views with the arcs of ``reg_rsp_data[15:0]`` removed (a bad view made for this test, not committed): with the bus-wide entry of 37fcc10 the functional mode passed, taking the 64 live bits as static; with the narrowed entry it fails: "64 crossings with no [[crossing]] entry: u_lane0.reg_rsp_data[9] (asynchronous) to u_control.response_data[9] (core_clk) ...".

Hand-off views
--------------

``flow/handoff/block_views.tcl`` and ``write_sdc.tcl`` on the trial's top tree database (placement estimates, since it is not routed) wrote ``zfp_top.lef``, ``zfp_top_slow.lib``, ``zfp_top_fast.lib``, ``zfp_top_func.sdc`` and ``zfp_top_shift.sdc``. The delivered SDCs hold plain commands, for example::

   set_input_delay 470.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_control.reg_req_wdata[22]$_DFFE_PP_/CLK}] [get_ports {map_rd_addr[0]}]

``flow/handoff/check_sdc.tcl`` loaded each in ``sta`` with the tree database's netlist and the SS Liberty files: 2 clocks, 368 input and 920 output delay lines, PASS for both modes; on ``constraints/zfp_top_func.sdc`` itself it fails ("names 'source', which a plain STA session lacks"). ``flow/handoff/check_handoff.py`` on the same folders failed, as it must with no final database: 7 misses (the block's GDS, both netlists and SPEFs, and both SDC loads, which need the final netlist); the five views written passed. The views of a final database are written by ``make handoff-top`` and ``make handoff-eco-top`` in ``make signoff``, which had not reached them when this was written.
