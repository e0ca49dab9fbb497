Scan shift through every chain, on the placed netlists
======================================================

``make scan-check`` shifts a pattern through every chain of each level in Verilator and compares what leaves each ``scan_out`` with what entered its ``scan_in``. Both clocks run at 10 ns with ``scan_en`` at 1, resets held inactive and every other input at 0. Each chain gets its own pseudo-random pattern, so a swap between chains shows as well. After ``2N + 16`` shifts, where ``N`` is the length of the longest chain, the state of every flop is read and compared with its place in the chain file. ``SDFH`` keeps only ``QN``, so the expected value of flop ``p`` of a chain is inverted ``p`` times and that of the chain output ``N`` times.

The bench is ``tests/scan/zfp_scan_tb.sv``. The script writes the chain sizes, the design instance and one probe of each flop into two include files for it. The cell models are written at run time by Yosys from the kit's Liberty (``read_liberty`` without ``-lib``) into ``build/checks/scan``. Liberty gives the clock gate no function, so each clock gate flavour in the netlist gets a renamed copy of ``models/ICGx1_ASAP7_75t_L.v``. The SRAMs use the project's models. At the top, the four lanes are one shared Verilator module, and the eight chains of lane ``k`` run from ``scan_in[8k+15:8k+8]`` to ``scan_out[8k+15:8k+8]`` through the top's ports.

The final netlists do not exist yet, so the netlists were written from the placed databases (``scripts/placed_views.tcl``) of the 112 x 208 um lane and the 3:1 top, copied into ``build/checks/snapshot`` with their chain files::

   make scan-check scan-check-fault CHECK_STAGE=placed LANE_OUT=build/checks/snapshot/lane TOP_OUT=build/checks/snapshot/top

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops
     - Chain lengths
     - Build
     - Shift
     - Result
   * - lane
     - 8
     - 7,806
     - 975 to 976
     - 135 s
     - 0.5 s
     - pass
   * - top with four lanes
     - 40
     - 34,288
     - 410 to 424 (``core_clk``), 327 to 342 (``mac_clk``), 975 to 976 (lanes)
     - 405 s
     - 2.1 s
     - pass

From the run::

   scan: top, 40 chains, 34288 flops, longest 976, 1968 shifts
   scan: chain scan_in[0] -> scan_out[0] length 424: 1545 output bits and 424 flops right
   scan: chain scan_in[5] -> scan_out[5] length 327: 1642 output bits and 327 flops right
   scan: chain scan_in[8] -> scan_out[8] length 975: 994 output bits and 975 flops right
   scan: chain scan_in[39] -> scan_out[39] length 976: 993 output bits and 976 flops right
   scan: build 405 s, shift 2.1 s, total 412 s
   scan: PASS, 40 chains intact and in the order of the chain files

Both levels took 9 min together, almost all of it in the Verilator and C++ builds. The shift itself takes seconds.

Bad input
---------

``make scan-check-fault`` runs the lane check on a copy of its netlist in which the scan inputs of two flops of chain 0, a third and two thirds down the chain, are swapped. The target succeeds only if the check fails for broken chains::

   scan: fault: scan inputs of u_rsqrt/third_target[0]$_DFF_P_ and u_regfile/g_slot[1].g_entry[25].stored[7]$_DFF_P_ swapped
   scan: chain scan_in[0] -> scan_out[0] length 975: 490 of 994 output bits wrong, first after shift 974, 316 flops out of order
   scan: FAIL: broken chains, see build/checks/scan/lane_fault/sim.log

Not checked
-----------

Verilator is a two-state simulator, so an unknown reaching a chain is not seen here. The flops start from random values (``--x-initial unique``), and every one is overwritten by the pattern before it is compared. Capture is not simulated, and the placed netlists have no clock tree or hold buffers, so the check must be run again on ``6_final.v`` of both levels, which ``make scan-check`` reads when no stage is given.
