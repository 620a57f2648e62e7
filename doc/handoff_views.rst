==============
Hand-off views
==============

Both levels are handed over as views of their final databases: arx_chip, the chip with
its pad ring, seal ring and fill, and arx_xcorr, the hardened correlator that the chip
places as a macro. ``make handoff`` writes them into ``build/handoff/arx_chip/`` and
``build/handoff/arx_xcorr/`` (``make handoff-chip`` and ``make handoff-xcorr`` write one
level). It reads ``8_final.odb`` and ``8_final.gds`` of each level as they stand and
never rebuilds them, so the final stages must have run first. The views are written
again whenever the content of a database, the constraints, a Liberty file or the script
changes.

.. list-table::
   :header-rows: 1
   :widths: 18 10 22 38 12

   * - View
     - Level
     - Corner or mode
     - Path in build/handoff/
     - Target
   * - GDS with seal ring and fill
     - arx_chip
     - none
     - arx_chip/arx_chip.gds
     - handoff-chip
   * - GDS
     - arx_xcorr
     - none
     - arx_xcorr/arx_xcorr.gds
     - handoff-xcorr
   * - LEF abstract
     - both
     - none
     - <level>/<level>.lef
     - handoff
   * - Netlist
     - both
     - none
     - <level>/<level>.v
     - handoff
   * - Netlist with supply pins
     - both
     - none
     - <level>/<level>_power.v
     - handoff
   * - Liberty timing model
     - both
     - slow, typ, fast
     - <level>/<level>_<corner>.lib
     - handoff
   * - SPEF
     - both
     - slow, typ, fast
     - <level>/<level>_<corner>.spef
     - handoff
   * - SDC
     - both
     - func, shift, capture
     - <level>/<level>_<mode>.sdc
     - handoff

The corners are those of the kit's Liberty: slow at 1.08 V and 125 C, typ at 1.20 V and
25 C, fast at 1.32 V and -40 C (the SRAMs' fast Liberty is given at -55 C). Each Liberty
corner is written in an OpenROAD session of its own, because with several corners
loaded the fast model gets the slow corner's clock-to-output. The chip's models are
timed with the partition's handed-off models, in the functional mode with propagated
clocks. The partition's models leave out the driving cell of its clock pin, since the
timing model would otherwise count that cell into every arc.

Note that host_clk is a generated clock on an output pin, so the chip's models give it
two timing groups related to itself (rising and falling edge). OpenSTA reads them with
a warning (STA-1212, timing group from output port) and drops them. The host outputs
keep their arcs, which the model relates to core_clk.

The kit ships one OpenRCX model, which sign-off also reads. The three SPEF files carry
the same resistance and capacitance values, and each states the capacitance scale of its
corner in its C_UNIT line, as sign-off does: 1.12 pF at slow, 1 pF at typ and 0.88 pF at
fast. Each Liberty model is timed with its corner's SPEF read back.

Each SDC is written by OpenSTA from the project's constraints in that mode, with every
object named in full and the clocks propagated, so it reads without the flow's scripts.
The partition's port delays refer to the clock arrival at one of its registers
(``-reference_pin``), which keeps them relative to the clock tree inside the macro.

Both netlists leave out the filler cells (sg13g2_fill_1 to sg13g2_fill_8), which carry
no logic. The partition's GDS has no seal ring and no fill of its own, because the
chip's fill covers it where it stands.

Views of release 1.1
====================

The views of release 1.1 were written by ``make handoff`` (4 threads) from run 18's
final databases, in about two minutes.

========= ============================== =================
Level     Database                       sha256 (first 16)
========= ============================== =================
arx_chip  8_final.odb                    4ea032b9e5be7d96
arx_chip  8_final.gds, arx_chip.gds      fe76fc02cf9d59fc
arx_chip  arx_chip.v                     84656406ad8f9302
arx_xcorr 8_final.odb                    8b4a7b4478e713dc
arx_xcorr 8_final.gds, arx_xcorr.gds     fc47058b13105f49
arx_xcorr arx_xcorr.v                    167fc66c65d6379b
========= ============================== =================
