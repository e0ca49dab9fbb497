Top port skew: buffering in rounds
==================================

Trial of 2026-12-22 on the present flow (the top's grid of commit eae7985), in a build folder of its own: the lane's views and outline were written from the clock tree database (``4_cts.odb``) of the lane that the ``make signoff`` run of commit 64324c5 was building, then ``make top-synth top-floorplan top-place top-cts top-grt`` on them (4 threads). Figures are on that lane's tree views, not its final ones.

Why
---

The sign-off of 2026-12-21 read port skew 107.3 ps at SS against 58.8 ps (signoff/pending). The port-skew step in the top's tree stage (``flow/top/port_skew.tcl``) put one ``BUFx4f`` before each leaf net's early port registers. In this trial's tree it read, in the tool's words::

   [INFO FLW-0940] port_skew: core_clk, 399 port registers, arrival mean 1010.2 ps, from 854.9 to 1101.4, limit 58.8
   [INFO FLW-0942] port_skew: -155.3 ps u_map_port.pre_rd_addr[7]$_DFF_P_/CLK

and after its one buffer the mapper port's address registers still stood 137.5 ps before the mean: a buffer delays its group by about 20 ps at SS.

Change
------

The step now runs in rounds (``PORT_SKEW_ROUNDS``, 12 at most), each on the tree timed again after the round before, and each adds a buffer level in front of the registers still earlier than half the limit. In this trial 9 rounds added buffers (19 in all) and stopped when a round changed nothing::

   [INFO FLW-0940] port_skew: core_clk, 399 port registers, arrival mean 1013.5 ps, from 989.7 to 1101.4, limit 58.8

The hold repair after it inserted 7,558 buffers and left setup +9.35 ps and hold +3.31 ps on placement parasitics. On the global-route database (``5_1_grt.odb``; no overflow, 6.42% of the resources, setup +12.65 ps and hold -17.98 ps on global-route parasitics), the same report reads, with global-route parasitics::

   [INFO FLW-0940] port_skew: core_clk, 399 port registers, arrival mean 1056.9 ps, from 1018.5 to 1141.6, limit 58.8
   [INFO FLW-0942] port_skew: -38.4 ps u_map_port.pre_rd_addr[7]$_DFF_P_/CLK
   [INFO FLW-0942] port_skew: +78.5 ps u_dispatch.tone_data[0]$_DFF_P_/CLK
   [INFO FLW-0942] port_skew: +84.7 ps u_dispatch.channel[0][1]$_DFF_P_/CLK

So the early side is within the limit at global route; the late side is not. The figures on placement parasitics of the same database differ widely (mean 1,262.3 ps, from -243.2 to +159.0 ps), so the step's own figures, taken on placement parasitics in the tree stage, are a guide only. No top has been routed in detail with this step; sign-off's port skew on a routed top is not measured.

Late registers, tried and left off
----------------------------------

The two late registers (``u_dispatch.channel[0][1]``, +80.7 ps, and ``u_dispatch.tone_data[0]``, +91.1 ps, in the tree stage) are on the leaves of gated branches. A move of each register's clock pin up its tree, to the input net of the buffer that drives its leaf net, was written (``PORT_SKEW_LATE=1``) and tried once: the two moved one level each (+20.0 and -16.7 ps at the buffer's input), and the hold repair after it then inserted only 61 buffers and stopped at -105.5 ps, churning on ``u_dispatch.channel[0][5]$_DFF_P_/SI`` (-107.5 ps) for 3,830 iterations, where the same tree without the move took 7,558 buffers and met hold. The cause was not found, so the move is off by default and the late side stays open (signoff/pending, zfp_top:clocks).

A first form of the move reconnected the pins in the database directly and stopped the stage with ``[ERROR EST-0104] inconsistent parasitics state``; it now goes through the timer's ``disconnect_pin`` and ``connect_pin`` and estimates the moved nets again.

Smaller clock clusters, tried and not taken
-------------------------------------------

The two late registers sit on leaves of the gated branches ``u_dispatch.fetch_clock`` (409 sinks) and ``u_dispatch.beat_clock`` (130), which the tree builder clustered 20 sinks to a leaf within 50 um (``CTS-0206 Best clustering solution was found from clustering size of 20 and clustering diameter of 50``); one such leaf, ``clkbuf_leaf_19_u_dispatch.fetch_clock``, drove 31 pins with 150 ps of delay at FF. A trial on the same placement with ``CTS_CLUSTER_SIZE=10`` and ``CTS_CLUSTER_DIAMETER=20`` (a build folder of its own, same rounds, move off):

- tree stage: before the rounds the port registers spread from -120.5 to +51.1 ps about the mean (1,023.5 ps), after them from -21.7 to +48.3 ps, within the 58.8 ps limit; hold repair 6,996 buffers, setup +11.42 ps and hold +10.69 ps;
- repair on global-route parasitics: before, setup -51.60 ps and hold -108.70 ps (the default clusters: hold -54.26 ps); after, setup +10.19 ps and hold -16.91 ps (default clusters: +10.62 and +15.00 ps);
- fresh global route of the repaired database: stopped with ``[ERROR GRT-0116] Global routing finished with congestion``, 521 overflows, 8.47% of the resources, where the default clusters' route had none at 6.42%.

So the smaller clusters are not taken: the flow keeps the tree builder's own choice, and the late side stays open.

Early sign-off of the trial top
-------------------------------

``signoff run signoff/zfp_top.toml --early build/top/results/asap7/zfp_top/base/5_1_grt.odb -j 2`` on the trial's global-route database (default clusters): PASS for lock, placement (taps, 23,481 of 23,481 cells on a row with one), exceptions, constrained and sdc; SIGNOFF PARTIAL, as every early run is.
