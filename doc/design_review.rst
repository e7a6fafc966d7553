=======================
Ketou-TMU Design Review
=======================

1 Findings
==========

The plan was reviewed before design work by reading it against the Ketou-TMU
requirements. Each finding is a fault shown by a worked case, and the plan was
changed to fix it. Findings R1 to R11 come from the first reading, in normal
operation, at limits, on errors and mode changes, and against the budgets.
Findings R12 to R15 come from a second reading of the fixed plan. Later changes
to the architecture are reviewed the same way and added here.

The findings are listed below, each with the test or run that covers it.

====  ========================================  ========  ========================================  ============================
No.   Failing case                              Severity  Fix, or the reason for none               Covered by
====  ========================================  ========  ========================================  ============================
R1    With cosited chroma at u = 15.0 and       high      Each slice's tile is taken from the       |bench-edges|,
      v = 8.0 in a frame four tiles wide, the             union of the luma and chroma footprints,  |model-chroma-only|,
      luma footprint lies in tile (0,0) but               which still needs at most one tile a      |model-tile-corner|
      chroma column 8 lies in tile (1,0), so              slice. ``lk_`` carries a position and a
      slice 1 was not looked up. About 12% of             present flag for each plane, and ``qd_``
      samples were affected.                              a valid for each plane.

R2    A tile at w = 4 ends in line 7 after      high      At each fill start the slice empties its  |bench-fills|
      eleven lines were requested. Four lines             buffer and window and the top restores
      are not consumed, their credits do not              its 8 credits. Tracker entries carry the
      return, and the next fill in that slice             slice's fill generation, and lines of a
      requests nothing, so issue never                    finished fill are dropped.
      restarts. A line sent just before the
      top sees ``fs_done`` is also taken as
      the next fill's first.

R3    Registers behind a clock gate whose       high      ``tmu_clock_gate`` is held open while     |run-four-state|,
      enable is itself in reset see no edge               its domain is in reset.                   |bench-apb| on the netlists
      during reset. The 64 tag valid bits stay                                                      from all ones
      unknown in a four-state simulation, and
      ``SENSOR_TRIM`` reads 0xFF after a reset
      from all ones.

R4    ``rst_n`` is low from 1 to 6 ns between   high      Each reset is held low for at least       |bench-resets|
      ``pclk`` edges at 0 and 10 ns. The core             40 ns (four ``pclk`` periods) and 8
      clears its toggle, the APB side does not            ``clk`` cycles, and each side of the
      see the reset, and the core performs the            bridge clears its handshake state while
      last APB write again.                               the other domain is in reset.

R5    The slice ceiling of 48,000 cells, with   high      None to the limits, because the ceiling   |run-slice-synth|,
      synthesis allowed 1.5 times that, lets a            bounds synthesis only, whose settings     |run-slice-place|,
      72,000-cell netlist pass the size check             alone move the count by half. The size    |run-top-place|
      at three times the estimate.                        is held by the cell counts at first
                                                          synthesis and placement, the outline
                                                          derived from them, and the floorplan
                                                          checks, which hold the top's die and
                                                          the slice's core to the plan's 55,404
                                                          and 10,400 um2.

R6    With all boundaries registered a credit   medium    Each slice buffers 8 lines, which         |bench-fills|
      comes back as a line after 6 + L cycles,            sustain the decode rate for L up to 8 at
      so four lines give at most 4/(6 + L)                all widths and up to 17 at w = 4. The
      lines a cycle against 0.55 needed at                specification states this latency.
      w = 8. A tile at w = 8 then takes about
      68 cycles at L = 10 instead of 26.

R7    Tile A has a width field of 12. The       medium    Each tag entry keeps the tile's error     |bench-random|,
      error is reported once on ``fs_``, and a            bit and returns it with each hit on       |model-error-lookup|,
      later hit on tile A returns bit 31                  ``lr_``. The top ORs the bits of all      |model-width-twelve|
      clear.                                              looked-up slices into bit 31.

R8    Frame A at ``frame_base`` 0x1000, eight   medium    The key is ``frame_base*8 +               |bench-random|,
      tiles wide, gives key 0x1010 for tile               ty*(width_tiles+1) + tx``, the header's   |model-key-collision|
      (0,2) under a key of line address plus              byte address bits 39:2, on ``lk_`` and
      tile index. Frame B at 0x1010 gives the             ``fl_`` alike.
      same key for tile (0,0), and B hits on
      A's pixels.

R9    A slice output registered a few           medium    Slice views are written one corner per    |run-flat-timing|
      micrometres from a top register shows               session from an SDC without
      +10 ps of hold slack at FF through a                ``set_driving_cell``. The top's clock
      view that includes the 25 ps driving                offset comes from the routed slice's
      cell, and -15 ps in flat timing.                    latency, and the top repairs boundary
                                                          hold with at least 25 ps of margin.

R10   The sensor's Liberty declares no          medium    The locked top limits count the sensor    |run-top-signoff|,
      current, so ``VDD_SENSE`` shows no drop             as 0.378 mW (0.6 mA at 0.63 V), and its   ``VDD_SENSE`` drop 0.233%
      and its IR check passes unloaded.                   Liberty carries no power figure.

R11   A slice synthesized at 24,000 cells       medium    ``DECODE_WIDTH`` is set after the first   |run-slice-place|,
      gains hold buffers at its 736 SRAM                  synthesis and confirmed after the first   |run-top-place|
      inputs and on scan paths in placement.              placement, so that the placed slice
      It places at 26,800 to 28,700 cells, or             comes nearest 24,000.
      124,000 to 132,000 in the unit.

R12   The top's IR run sees the four hardened   high      The top's IR run takes each slice's own   |run-top-signoff|, slices
      slices as macros. Unless each counts                SS power, which sign-off uses for a       loaded at 55.37 mW each
      with its routed run's power, the top                hardened block once the slice's routed
      grid passes with the slices unloaded,               run exists.
      although their SRAMs alone draw 56 mW.

R13   The coordinate origin was undefined, so   high      Integer coordinates are sample centres,   |model-bilinear-half|,
      the model and the RTL could place                   as a video decoder writes its output.     |model-nearest|,
      samples half a pixel apart and each                 The specification gives exact formulas    |model-clamp-edges|,
      still pass its own tests.                           for the footprints, weights, nearest      |model-chroma-siting|,
                                                          selection and rounding.                   |bench-edges|

R14   Fills read ahead of the decoder past the  medium    The fill engine requests at most 10       |bench-random|, tile at a
      end of a tile's payload with no stated              lines (320 bytes) past the line holding   frame's end
      bound, so a tile at the end of a frame              the last payload bit. The memory must
      could read memory that the system does              answer all such reads, and frames carry
      not map.                                            320 bytes of padding past that line.

R15   The toggle and the reset status of one    high      Each side synchronizes the other side's   |bench-resets|, random
      bridge side cross separately. A core                toggle through at least one more stage    phases
      reset can then look like the acknowledge            than the other side's reset status, and
      of a pending APB access, or an APB reset            reset status wins.
      like a new request in the core.
====  ========================================  ========  ========================================  ============================

.. |bench-fills|          replace:: bench run test=fills
.. |bench-random|         replace:: bench run test=random
.. |bench-edges|          replace:: bench run test=footprint
.. |bench-apb|            replace:: bench runs test=registers and test=sensor
.. |bench-resets|         replace:: bench runs test=core_reset and test=apb_reset
.. |model-bilinear-half|  replace:: model case bilinear_half
.. |model-nearest|        replace:: model case nearest_three_quarters
.. |model-clamp-edges|    replace:: model case clamp_edges
.. |model-chroma-siting|  replace:: model case chroma_siting
.. |model-chroma-only|    replace:: model case chroma_only_tile
.. |model-tile-corner|    replace:: model case tile_corner
.. |model-error-lookup|   replace:: model case error_lookup
.. |model-width-twelve|   replace:: model case decode_width_twelve
.. |model-key-collision|  replace:: model case key_collision
.. |run-four-state|       replace:: the four-state check (scripts/four_state.sh)
.. |run-slice-synth|      replace:: run slice_place_1 (synthesis)
.. |run-slice-place|      replace:: run slice_place_1
.. |run-top-place|        replace:: run top_place_2
.. |run-flat-timing|      replace:: flat timing of run top_reset_1 (boundary hold at least 52.6 ps at FF, no slice budget missed)
.. |run-top-signoff|      replace:: the top's sign-off ir item, run top_reset_1 (passes, VDD 1.483%)
