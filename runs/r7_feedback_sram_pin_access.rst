Feedback SRAM pin access on the top outline
============================================

The eight ``fakeram_256x128`` of the feedback store were placed in the top outline and their nets routed alone, first in the planned column of turned macros and then in the fallback row. The turned column fails in the router's pin access, so the top takes the fallback of one row of eight in R0 and MY, with a core of about 516 x 154 um for the planned lane.

Setup
-----

The trial netlist (``flow/top/r7_trial_netlist.py``) holds the eight SRAMs and one ``BUFx2_ASAP7_75t_R`` for each of their 267 signal pins, which makes 2,136 two-pin nets. ``flow/top/r7_trial.tcl`` builds the outline, places the SRAMs and taps, adds the top's power grid (``flow/top/pdn.tcl``, with a grid of its own for the turned SRAMs) and puts each buffer where its logic will sit: write data at the west edge, read data beside lane 0 and address, enables and clock in the channel next to the pin. The lane row is kept out of M1 to M6 by obstructions. Global and detailed routing use M2 to M7 on 4 threads.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - West region
     - SRAMs
     - Channel
   * - column
     - 112 um
     - four pairs stacked up from the south edge, lower one MYR90 (pins up), upper one R90 (pins down), pins on M5 and M4 tracks
     - 4.008 um between the two pin edges of a pair
   * - row
     - 168 um
     - four pairs west to east, MY (pins east) then R0 (pins west), flush with the south and west core edges
     - 6 um between the two pin edges of a pair, 10.24 um left beside lane 0

R90 and MYR90 were chosen because both put ``rd_out`` on the east half of the pin edge, towards dispatch. MXR90, as named in the design plan, puts it on the west half.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Column
     - Row
   * - global route overflow (final)
     - 0
     - 0
   * - global route wire length
     - 78,602 um
     - 332,339 um
   * - detailed route
     - stops in pin access (DRT-0073)
     - 0 violations after the third iteration
   * - detailed route wire length, vias
     -
     - 329,165 um, 31,576
   * - nets without wire
     -
     - 0
   * - run time
     - 10 s
     - 15 to 16 min

From the column run::

   [INFO GRT-0018] Total wirelength: 78602 um
   [ERROR DRT-0073] No access point for feedback_sram0/rd_out[0] (fakeram_256x128).
   [ERROR DRT-0073] No access point for feedback_sram1/rd_out[0] (fakeram_256x128).

From the row run::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 329165 um.
   Total number of vias = 31576.
   r7: signal nets without wire: 0

The router reports only the first pin without access in each orientation. With ``rd_out`` left open (``--open`` in the netlist script) the first ``wd_in`` pin failed in the same way, then ``addr_in[0]`` with ``wd_in`` open as well, then ``clk``. The result was the same without the power grid and without taps, at other x offsets and in R270 and MXR90, while the same macro in R0 and MY gave every pin an access point. No pin of a turned ``fakeram_256x128`` can therefore be reached.

Cause
-----

Each pin is a 24 nm square of M4 on the macro's edge, inside the macro's M4 obstruction. In R0 the pin is left on M4 along its preferred direction. Turned, M4 runs along the edge, so the pin can only be left by a via to M5, and the M4 enclosure of that via reaches past the pin into the obstruction on either side. Via-in-pin settings down to M3 did not change it.

Decision
--------

The feedback SRAMs are placed as one row of eight in R0 and MY along the south core edge, pairs facing a 6 um channel. The top's west region grows from 112 to 168 um and the core to about 516 x 154 um. The logic of the west region sits in the band of about 68 um above the row. The lane outline is not affected.

Not covered
-----------

The trial routed each SRAM pin on its own net. In the top the write data bus is shared by the SRAMs, and the hold buffers and read multiplexers sit in the channels, so congestion there is checked again at the top's global route. The trial used the typical view only and did no timing.

Commands::

   make -f flow/top/top.mk top-r7-column
   make -f flow/top/top.mk top-r7-row
