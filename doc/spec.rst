=======================
Ketou-TMU Specification
=======================

1 Design
========

Ketou-TMU is the compressed-frame reference sampler of a mobile GPU's texture
unit. The texture pipeline sends a luma coordinate, and the unit returns one
bilinear-filtered Y, Cb and Cr sample of a reference frame that a video decoder
has written in a lossless compressed tile format. Decoded tiles are held in four
identical slices, so repeated samples of a tile do not touch L2 again. The unit
is built on ASAP7 for a core clock of 1.06 GHz (943 ps).

The design has two levels and one black box, listed below. The names are used
unchanged in the RTL, the constraints, the flow and the sign-off configurations.

==================  ==================  ==============  ================================================
Name                Kind                Instances       Contents
==================  ==================  ==============  ================================================
``ketou_tmu``       top level           1               request queue, footprint and issue, header
                                                        cache, fill engine, read tracker, crossbar,
                                                        filter, output FIFO, APB bridge and registers
``tmu_slice``       hardened partition  4               tag store, payload buffer, tile decoder,
                                        (``u_slice*``)  decoded-tile cache
``thermal_sensor``  analog black box    1               temperature code, trim, alarm
                                        (``u_sensor``)
==================  ==================  ==============  ================================================

Slice ``s`` holds the tiles whose column parity is ``s[0]`` and whose row parity
is ``s[1]``. A footprint spans at most two adjacent tile columns and two adjacent
tile rows, so it needs at most one tile from each slice. A slice does
not know its index, and one abstract serves all four copies.

The size is given in the next table. The first estimate came from the
Ketou-TMU requirements, section 3. The plan is the count after detailed
placement, before the clock tree and hold repair, of run top_reset_1.
Synthesis is the flow's flat synthesis of the same run, and growth is the
change from synthesis to placement. Macros are not counted as cells.

=========================  ========  =========  ========  ========
Item                       First     Synthesis  Placed    Growth
                           estimate             (plan)
=========================  ========  =========  ========  ========
cells per slice            24,000    14,831     15,079    +1.7%
top's own cells            17,000    21,408     23,018    +7.5%
unit                       113,000   80,732     83,334    +3.2%
SRAMs                      34        34         34        .
=========================  ========  =========  ========  ========

Placement changes the count little, and the spare cells inserted after
global placement (285 in the slice, 270 in the top) are counted in it. The
clock tree, hold repair and the ECO rounds take the slice to 20,633 cells
and the top to 27,775 in the final layouts of the same run.

The cells of each unit are given in the next two tables. They come from the
Ketou-TMU Unit Cell Counts, a synthesis of the RTL of run top_reset_1 with
the flow's own scripts and settings in which every module that a level
instantiates keeps its boundary, beside the placed databases of the same run.
Its flat runs give that run's flat counts exactly. Because no
logic is optimized across a unit boundary and each unit is mapped alone, the
sum of the units lies 9.5% above the flat count at the top and 0.7% above it
in the slice. Release 1.1's counts are given beside them.

=======================  =================================  ======  ==========  ==========
Unit                     Instance                           Cells   Area (um2)  Cells 1.1
=======================  =================================  ======  ==========  ==========
``tmu_bilinear_filter``  ``u_filter_y``, ``u_filter_cb``,   7,527   898.0       8,907
                         ``u_filter_cr``, 2,509 each
``tmu_fill_engine``      ``u_fill_engine``, with the two    4,161   534.7       4,145
                         header SRAMs
``tmu_request_queue``    ``u_request_queue``                3,456   698.2       3,377
``tmu_lookup_stage``     ``u_lookup_stage``                 3,390   422.7       3,436
``tmu_return_crossbar``  ``u_return_crossbar``              2,082   256.0       2,531
``tmu_output_fifo``      ``u_output_fifo``                  1,233   245.6       1,231
``tmu_register_bank``    ``u_register_bank``                736     93.7        678
other units              APB bridges, issue control,        848     107.4       772
                         sensor interface, reset
                         synchronizers, top-level logic
sum of units                                                23,433  3,256.3     25,077
flat synthesis                                              21,408  3,044.9     24,106
=======================  =================================  ======  ==========  ==========

The slice's units are listed below.

=======================  =================================  ======  ==========  ==========
Unit                     Instance                           Cells   Area (um2)  Cells 1.1
=======================  =================================  ======  ==========  ==========
``tmu_tile_decoder``     ``u_decoder``                      11,572  1,607.1     15,148
``tmu_tag_store``        ``u_tags``                         1,780   349.3       1,780
``tmu_quad_select``      ``u_chroma_quad``                  855     105.2       1,701
``tmu_quad_select``      ``u_luma_quad``                    485     60.7        798
``tmu_luma_banks``       ``u_luma``, with four SRAMs        72      6.9         72
``tmu_chroma_banks``     ``u_chroma``, with four SRAMs      1       0.1         1
slice-level logic        lookup and sequence registers      166     26.7        166
sum of units                                                14,931  2,156.0     19,666
flat synthesis                                              14,831  2,119.3     19,973
=======================  =================================  ======  ==========  ==========

The slice stays below its first estimate with ``DECODE_WIDTH`` at 16, the top
of its range. The tile decoder holds 77% of its cells. It keeps the eight-line
payload buffer and the two-line decode window in 2,560 flip-flops, and at this
width it selects a 140-bit field at any of 64 nibble positions of the
512-bit window each cycle. The plan also expected hold buffers at the SRAM inputs and
on scan paths to be added in placement (Ketou-TMU Design Review, finding R11),
but the flow repairs hold with the clock tree.

The top places well above its first estimate, and the excess lies in
arithmetic and storage built from plain cells. Each bilinear filter expands
the specification's formula around ``P00`` into one product for each pixel
difference, ``65536 P00 + 256 fx (P10 - P00) + 256 fy (P01 - P00) + fx fy
(P11 - P01 - P10 + P00)``, and reduces the 27 partial-product rows in one
carry-save tree of XOR and majority logic at E8, because the flow's stock
adder mapping is too slow at 943 ps at SS. E9 is the carry-propagate add and
the rounding alone. The four-product form of release 1.1 took 2,969 cells a
filter. The request queue keeps its sixteen 96-bit requests in 1,536
flip-flops for replay. The lookup stage forms the luma and chroma footprints of
both axes in 22-bit arithmetic, and two 8 by 8 bit row products for the tile
keys, in one stage. The fill engine registers the 256-bit line that it
broadcasts to the slices and counts a 35-bit line address for each slice. The
return crossbar delays the filter parameters by four stages, registers the
fractions and the two products ``fx fy`` beside the pixels and picks each of
the twelve pixels from one of four slices. The output FIFO holds sixteen
32-bit samples in 512 flip-flops.

Release 1.2 took back area at both levels without a change of function: the
filters' expanded form, the decoder's nibble pointer and shared field
shifter, the quad selects' shared byte selects and the payload buffer's full
flag. Each change was measured by unit. The tables above are those of run
top_reset_1, whose RTL keeps these changes.

2 Function
==========

2.1 Coordinates
---------------

The request fields are listed in the Ketou-TMU Interface Specification,
section 2. An integer coordinate is a sample centre, which is how a video
decoder writes its output. With 8 fraction bits, ``u = 256*i`` lies exactly on
luma column ``i``. The frame is ``W = 16*(width_tiles+1)`` by
``H = 16*(height_tiles+1)`` luma pixels and ``Wc = W/2`` by ``Hc = H/2``
chroma pixels (4:2:0).

2.2 Luma footprint
------------------

The x footprint is computed in 22-bit signed arithmetic as below. The y
footprint is the same with ``v``, ``H``, ``y0``, ``y1``, ``fy`` and
``clamp_y``. ::

    un      = nearest ? (((u + 128) >>> 8) << 8) : u
    clamp_x = (un < 0) || (un > 256*(W-1))
    uc      = min(max(un, 0), 256*(W-1))
    x0      = uc >> 8
    fx      = uc & 255
    x1      = min(x0 + 1, W - 1)

At the last column ``fx`` is 0, so ``x1`` carries no weight there.

2.3 Chroma footprint
--------------------

``chroma_x_mid`` places chroma samples midway between luma columns instead of
on the even columns. The chroma x position has 8 fraction bits in chroma
pixels, and the shift is arithmetic (floor). The y footprint uses ``v``,
``chroma_y_mid`` and ``Hc`` and gives ``r0``, ``r1``, ``fcy`` and
``clamp_cy``. ::

    cu       = (u - 128*chroma_x_mid) >>> 1
    cun      = nearest ? (((cu + 128) >>> 8) << 8) : cu
    clamp_cx = (cun < 0) || (cun > 256*(Wc-1))
    cuc      = min(max(cun, 0), 256*(Wc-1))
    c0       = cuc >> 8
    fcx      = cuc & 255
    c1       = min(c0 + 1, Wc - 1)

Chroma column ``c`` covers luma columns ``2c`` and ``2c+1`` and lies in tile
column ``c >> 3`` at column ``c & 7`` of the tile.

2.4 Filter
----------

Each plane is filtered with the same integer arithmetic, with ``P`` an 8-bit
pixel. Cb and Cr use ``c0``, ``c1``, ``r0``, ``r1``, ``fcx`` and ``fcy``. ::

    h0  = P(x0,y0)*(256-fx) + P(x1,y0)*fx
    h1  = P(x0,y1)*(256-fx) + P(x1,y1)*fx
    s   = h0*(256-fy) + h1*fy
    out = (s + 8192) >> 14

The result has 8 integer and 2 fraction bits, with a maximum of 1020. With
``nearest`` the fractions are zero, so ``out = P << 2``. For example, a
bilinear sample at ``u = 128`` between columns holding 0 and 200 gives 400
(100.0).

2.5 Tiles, slices and keys
--------------------------

Tile ``(tx, ty)`` holds luma columns ``16tx`` to ``16tx+15``, rows ``16ty`` to
``16ty+15`` and chroma columns ``8tx`` to ``8tx+7``. The tile columns needed by
a request are the set ``{x0>>4, x1>>4, c0>>3, c1>>3}`` and the rows
``{y0>>4, y1>>4, r0>>3, r1>>3}``. Each set holds one value or two consecutive
ones. Because the chroma footprint can reach a tile that the luma footprint
does not touch, each slice's tile is taken from the union of both footprints.

The tile key is the header's word address. It is 38 bits wide and wraps
modulo 2\ :sup:`38`. ::

    key = frame_base*8 + ty*(width_tiles+1) + tx

The header tables of frames sampled between two invalidates must not overlap.
Frames with overlapping tables share keys, and because the slices cache by key
alone while the payload address depends on each frame's own ``frame_base``, a
sample of one frame can return the other's pixels.

Each slice that hits returns a quad of four pixels per plane. The
top takes pixel ``(x0+i, y0+j)`` from lane ``2j+i`` of the slice whose tile
holds it. It uses ``x0+1`` rather than ``x1`` for the lane, because
at ``x0 = W-1`` that pixel lies outside the frame and has weight 0. A pixel in
no looked-up tile reads 0.

2.6 Samples and flags
---------------------

Samples leave in request order, whatever the hits and misses. Bit 30 of the
sample is ``clamp_x | clamp_y | clamp_cx | clamp_cy``. Bit 31 is the OR of the
format-error bits of all tiles looked up for the request. Each tag entry keeps
its tile's error bit and returns it with each hit, so later samples from a
faulty tile are flagged as well.

3 Data formats
==============

A frame in memory is a header table and the tile payloads it points to. The
header table starts at byte address ``frame_base*32`` and holds one 32-bit word
per tile, so the header of tile ``(tx, ty)`` lies at byte address ``4*key``.
The word is the payload's byte offset from ``frame_base*32``, and the payload's
byte address is ``(frame_base*32 + header) mod 2^40``. Byte ``b`` of an L2 line is
``l2_rd_data[8b+7:8b]``, and words are little-endian.

The payload is a bit stream. Stream bit ``k``, counted from bit 0 of the line
at ``payload_address & ~31``, is bit ``k mod 256`` of line ``k/256``. The tile
starts at ``k = 8*(payload_address & 31)``. It holds 24 subblocks of 4x4
pixels: 16 luma subblocks in raster order, where subblock ``sb`` covers columns
from ``4*(sb&3)`` and rows from ``4*(sb>>2)``, then four Cb subblocks, where
subblock ``k`` covers chroma columns from ``4*(k&1)`` and rows from
``4*(k>>1)``, then four Cr subblocks in the same order.

The fields of a subblock that starts at stream bit ``p`` are given below, with
``we = min(w, 8)``.

==============  ============================  ===============================
Field           Stream bits                   Meaning
==============  ============================  ===============================
``w``           ``p+3 : p``                   residual width
``base``        ``p+11 : p+4``                base value
residual ``i``  ``p+12+we*i`` (``we`` bits)   pixel ``i = 4*row + col``
==============  ============================  ===============================

Each pixel is ``(base + residual) mod 256``, and the next subblock starts at
``p + 12 + 16*we``. A width above 8 is a format error. It is decoded as 8, sets
the tile's error bit and sets the sticky ``STATUS.FORMAT_ERROR``. The largest
tile payload is 24 x 140 = 3,360 bits.

The fill engine reads ahead of the decoder and does not know where a tile ends,
so it can request up to 10 lines (320 bytes) past the line that holds a tile's
last payload bit, and one line for each header. The ten are the slice's 8
credits and the two lines of its decode window, whose credits return as lines
enter the window. The window still shifts once after the last subblock when
that subblock ends on a line boundary. The memory must answer all such reads.
A frame must therefore be readable as whole 32-byte lines up to 320 bytes past
the end of the line that holds its last payload bit. Header lines are
also read whole, so the header table must be readable to the end of its last
line.

4 Hit pipeline
==============

A request that hits in all the slices it needs is presented 9 cycles after the
edge that accepts it. The stages are listed below, with edge E0 the
``req_valid & req_ready`` edge.

======  ================================================  =====================
Edge    Registered result                                 Place
======  ================================================  =====================
E0      request written into the request queue            top, east
E1      luma and chroma footprints, weights, slice tiles  top, east
E2      tile key per slice                                top, east
E3      lookup captured at the slice pins (``lk_*``)      slice, south edge
E4      tag compare, hit slot, miss flag (``lr_*``)       slice
E5      SRAM read launched                                slice
E6      pixel select, quad at the slice pins (``qd_*``)   slice
E7      four quads captured at the crossbar               top, spine centre
E8      crossbar merge and horizontal interpolation       top, spine centre
E9      vertical interpolation, packing, output register  top, east
======  ================================================  =====================

The sample is valid right after E9, so with ``smp_ready`` high it is taken at
the edge after. The hit latency figure is the sample's handshake edge minus the
request's handshake edge minus one, measured with ``smp_ready`` high and all
lookups hitting. It is planned at 9 cycles against the requirement of 11, which
leaves two cycles to repair long paths.

Issue is credit-based, so no stall ever reaches the SRAM read stages. A request
is issued only while the output FIFO has room for all samples in flight. The
loop from issue at E1 through the FIFO write after E9, and back through the
registered credit, is 11 cycles. Eleven entries would therefore sustain one
sample a cycle with ``smp_ready`` high. The FIFO has 16 entries, and the other
five absorb short gaps in ``smp_ready`` without stopping issue.

While the synchronized alarm is high and requests wait, one request enters E1
every ``max(THROTTLE, 1)`` cycles. Samples stay correct and in order.

5 Misses and replay
===================

Each slice reports hit or miss on ``lr_*`` after E4. If any slice misses, the
request and all younger ones in flight are squashed, and the request queue
rewinds to the missing request. The fill engine fetches the missing tiles, at
most one per slice at a time, and issue restarts when they are decoded. Only the
oldest request can start fills, so replay cannot livelock, and a tile that two
requests need is filled once. ``MISS_COUNT`` counts one replay per squash.

The queue keeps each request until its lookup has hit. At one request a cycle,
the missing request and six younger ones have been issued when the miss reaches
the top. These seven and one more for the registered ``req_ready`` set a
minimum of 8 entries. The queue has 16, so intake continues while the pipeline
is full. A fill clears the victim's valid bit when it starts, and the victim's first
SRAM write comes at least 3 cycles later, after the older lookups that hit the
slot have read it.

6 Memories
==========

The unit contains 34 SRAMs, all of them the PDK's fake macros with typical
timing only. They are listed below.

================  ========================  ========  ======================================
Memory            Macro                     Count     Organization
================  ========================  ========  ======================================
header data       ``fakeram7_256x32``       1, top    one header per entry, direct-mapped on
                                                      byte address bits 9:2
header tags       ``fakeram7_256x32``       1, top    valid bit and byte address bits 39:10
luma              ``fakeram7_256x32``       4/slice   bank ``(py, px)`` by row and column
                                                      parity, word
                                                      ``{slot, sr[1:0], sc[1:0]}``
chroma            ``fakeregfile_64x64``     4/slice   bank by chroma row and column parity,
                  (1R1W)                              word ``{slot, sr[0], sc[0]}``, Cb in
                                                      bits 31:0 and Cr in 63:32
================  ========================  ========  ======================================

In luma bank ``(py, px)``, byte lane ``2i + j`` of word ``{slot, sr, sc}``
holds the pixel at row ``4sr + 2i + py`` and column ``4sc + 2j + px`` of the
tile. One 4x4 subblock is exactly one word in each of the four banks, so the
decoder writes 16 pixels a cycle, and any 2x2 footprint reads one word from
each bank. Chroma uses the same lanes in each half-word, and a subblock is
written by half-word mask. A luma bank has a single port. A lookup read wins
over a decoder write, which waits one cycle.

Each slice's tag store has 16 entries of flip-flops, fully associative on the
38-bit key, with a valid bit and an error bit per entry and round-robin
replacement. The header tag SRAM holds random data after power-up. It is swept
invalid for 256 cycles after each core reset and each invalidate. Fills wait
for the sweep, and requests are still accepted while it runs.

7 Fills and credits
===================

The fill engine looks up the header cache in one cycle and reads the header's
line from L2 on a miss. It then requests payload lines in order for each
filling slice, from the line at ``payload_address & ~31``. Lines go to the
slices on one 256-bit bus with a valid per slice. An in-order tracker records
the destination and the slice's fill generation of each outstanding L2 read,
and a line whose fill has finished is dropped. ``l2_rd_ready`` therefore
never falls outside a core reset.

Each slice has a payload buffer of 8 lines and returns a credit for each line
it has consumed. The top sends a line only while it holds a credit for that
slice. At each fill start the slice empties its buffer and decode window, and
the top restores the slice's 8 credits, so no credit is lost when a tile
ends inside a line.

A credit takes ``6 + L`` cycles to come back as a line, where ``L`` is the L2
latency from the ``l2_req`` handshake to the ``l2_rd`` handshake of that line.
With ``N`` credits the buffer receives at most ``N/(6 + L)`` lines a cycle. One
subblock a cycle at width ``w`` consumes ``(12 + 16w)/256`` lines a cycle, which
is 0.547 at ``w = 8`` and 0.297 at ``w = 4``. This steady rate sets the bound
at ``w = 8``.

At ``w = 4`` the tile's end binds first. A subblock is decoded only while both
lines of the window are present, so the subblocks in a tile's last line wait
for the line after it. A tile at ``w = 4`` is 1,824 bits long. The worst start
byte is 25, where the tile ends inside its eighth line and its last three
subblocks wait for the ninth. The ninth line is sent against the first line's
credit, which returns as that line enters the window, so it arrives ``6 + L``
cycles after the first. RTL simulation puts the bound at ``L = 17``, so the
decoder needs the ninth line 23 cycles after the first.

The bounds for 8 credits are given in the table below. The last column takes
the lower bound in whole cycles, and it matches RTL simulation over every start
byte.

==========  ===============  ===============  ==================  ===============
Width       Lines per cycle  Loop ``8/rate``  ``L``, steady rate  ``L`` at most
==========  ===============  ===============  ==================  ===============
w = 8       0.547            14.6 cycles      8.6 cycles          8 cycles
w = 4       0.297            26.9 cycles      20.9 cycles         17 cycles
==========  ===============  ===============  ==================  ===============

The decode rate of one subblock a cycle (26 cycles a tile at ``DECODE_WIDTH``
16) is therefore specified for ``L <= 8`` at all widths and for ``L <= 17`` at
``w <= 4``, with ``l2_req_ready`` and ``l2_rd_valid`` not stalled otherwise.
Above that, each cycle of ``L`` adds up to one cycle a tile at ``w = 4``.
Longer latencies lengthen fills, never hits. Four fills at once share the one
L2 port, which carries one line a cycle against 2.2 needed at ``w = 8``.

From the ``l2_rd`` handshake of a tile's first payload line to the handshake
of its replayed sample, a fill in one slice takes 40 cycles at
``DECODE_WIDTH`` 16 and 64 at 8, at every width ``w``, with ``L <= 8`` and
no stalls.

The tracker has 16 entries. A slice can have 8 reads of a finished fill
outstanding beside 8 of its next fill, so 16 cover one slice's worst case. When
the tracker is full the fill engine waits.

The tile decoder's bit pointer is a 7-bit position, counted in 4-bit
nibbles, in a 512-bit window of two payload lines. A tile's payload starts on
a byte and every subblock is ``12 + 16w`` bits long, so every field starts on
a nibble. In one cycle the pointer's shifter takes the subblock's field at
the pointer, the width is read from its first nibble and clamped, ``3 + 4w``
is added, and the window shifts by one line when the sum passes 64. This loop
cannot be pipelined and is the slice's critical path. The same shifter gives
the field that the residuals are unpacked from one or more stages later, in
``DECODE_WIDTH`` lanes, which must be a multiple of 4. This sizing parameter in ``tmu_pkg`` is planned at 16
and accepted from 8, where a subblock takes two cycles (about 50 cycles a
tile). It is set after the first synthesis and confirmed after the first
placement so that each placed slice comes nearest 24,000 cells, because hold
buffers at the SRAM pins and scan add cells in placement.

8 Floorplan
===========

The die is two slices wide and two slices plus the spine high. Slices 0 and 1
lie above a horizontal spine in R0, and slices 2 and 3 below it in MX, with
``u_slice2`` under ``u_slice0`` and ``u_slice3`` under ``u_slice1``. All
slice pins are on the slice's south edge, which faces the spine in both
orientations. The two columns are separated by a plain channel of 5 um, within
the 10 um limit.

The sizes are derived in the table below, first as planned, then from the
first synthesis (run slice_place_1) as built until release 1.1, and from
release 1.2's synthesis with its spare clusters, which the flow uses and
run top_reset_1 builds.

=====================  ==========================================  ==========  ==========  ==========
Quantity               Derivation                                  Planned     1.1         1.2
=====================  ==========================================  ==========  ==========  ==========
slice SRAM area        4 x (8.36 x 42.0) + 4 x (8.36 x 28.0) um2   2,341 um2   2,341 um2   2,341 um2
slice cell area        cells at synthesis plus the scan swap       3,480 um2   2,892 um2   2,392 um2
spare clusters         grid bound x 1.8 um2 (section 14)           .           .           36 um2
slice core             (cells + spares + SRAMs) / 0.56             10,395 um2  9,369 um2   8,541 um2
slice core outline     at the planned aspect ratio                 118 x 88    111.9 x     106.9 x
                                                                               83.7        79.9
slice die              core and a 1 um edge                        .           114.1 x     109.0 x
                                                                               85.9        82.1
spine height           42 um header SRAM + 2 x 4 um                50 um       50.2 um     50.2 um
die width              2 x slice + 5 um channel + edges            243 um      235.4 um    225.5 um
die height             2 x slice + spine + edges                   228 um      223.6 um    216.5 um
=====================  ==========================================  ==========  ==========  ==========

The slice core uses the cell area of the scan-ready netlist, which in
release 1.2 is the synthesized area (2,119 um2) plus the growth from swapping
every flip-flop to its scan twin (272 um2), and the spare clusters that the
25 um grid gives a core of that size. In each slice the
eight SRAMs stand along the north edge in four mirrored pairs whose pin edges
face each other across a logic channel, which leaves room for hold buffers at
their pins. The 42 um luma SRAMs leave a 38 um band above the south edge for
the decoder and read path. The south edge carries 500 pins on 109 um, which is
0.22 um a pin, or four M5 tracks.

The spine's height is set by the 42 um header SRAMs and not by its logic or its
pins. The top's own logic was planned at 17,000 cells, about 2,465 um2 or 23%
of the spine's rows once the header SRAMs and the sensor's keep-out are taken
out. It placed at 24,513 cells and 3,884 um2, 43.1% of the spine's rows (run
clean_rebuild_1), and with release 1.2's filters and spare cells at
3,521 um2 (run top_reset_1), so the SRAMs still set the spine's height. The 300 L2 pins
at the spine's west end take 0.167 um each on the 50 um edge, or
0.33 um on each of M4 and M6. From west to east the spine holds the L2
interface and fill engine, the header SRAMs, the payload bus drivers, the sensor
with the return crossbar and filter around it, and then issue control, the
request queue, the output FIFO and the APB bridge. The texture pipeline, APB,
clock, reset and scan pins are at the east end.

``u_sensor`` (12 by 16 um) is centred in the spine, at the unit's hot spot. Its
4 um placement halo makes a keep-out of 20 by 24 um (480 um2), and signal
routing on M1 to M5 is blocked over it. This leaves 13 um of spine above and
below it. The quad buses pass over the keep-out on M6 and M7, where M6 alone
offers 375 horizontal tracks against the 204 quad bits of the two slices on
either side. The sensor's signal pins are on M6 and its supply pins on M7.

Slices route signals on M1 to M6. The top routes signals on M1 to M7 and uses
M8 and M9 for power alone.

9 Modes
=======

The unit has a functional mode and a scan shift mode. Their clocks and case
values are listed below.

=======  ========  ==========  ==========================  ======================
Mode     Clock     Period      Relation                    Case analysis
=======  ========  ==========  ==========================  ======================
func     clk       0.943 ns                                scan_en 0, test_mode 0
func     pclk      10 ns       asynchronous to ``clk``
shift    clk       10 ns       asynchronous to ``pclk``    scan_en 1, test_mode 1
shift    pclk      10 ns
=======  ========  ==========  ==========================  ======================

Both clocks may run slower than these periods, in any ratio.

In shift mode the chip's clock controller drives the shift clock on ``clk`` and
``pclk``, and the functional core clock is stopped. ``test_mode`` also
bypasses both reset synchronizers for capture, except at the five handshake
outputs (Ketou-TMU Interface Specification, section 6).

10 Clocking
===========

All clocks have 28 ps of setup and 8 ps of hold uncertainty. Timing uses 5%
derates, early and late, on cells and nets, at SS 0.63 V 100 C for setup and
also at FF for hold. The fake SRAMs take a 10% cell derate in place of 5%,
because their models are typical only. Port budgets count from the mean clock
arrival at the registers and are listed in the Ketou-TMU Interface
Specification, section 1.

The top's tree runs along the spine from the ``clk`` pin at the east end. Each
slice's tree is built from its ``clk`` pin, with the SRAM clock pins on the
register tree rather than on a separate macro tree. The top reaches each
slice's ``clk`` pin earlier than the top's registers by the routed slice's
insertion delay at each corner. The slice's timing views are written one corner
per session from an SDC without ``set_driving_cell``, because a driving cell
would add about 25 ps to each arc and hide hold at the top. Slice
boundaries are registered on both sides, so a boundary path is one wire and one or
two cells, and the top repairs hold on it with at least 25 ps of margin.

Clock gates are ``tmu_clock_gate`` (an ICG cell with ``scan_en`` on its test
pin). They gate the decoder, the payload buffer and the tag entries in each
slice and the request queue storage, the filter stages and the register bank in
the top. A gate is held open while its domain is in reset, so a synchronous
reset reaches the registers behind it.

The ``clk`` and ``pclk`` domains meet only in the APB toggle bridge. The
sensor's ``ALARM`` and the two reset inputs are asynchronous and enter their
clocks through ``tmu_sync`` and ``tmu_reset_sync``. Each of these crossings is
bounded by a maximum delay of one ``clk`` period (943 ps) with hold not timed,
because a synchronizer or a held handshake follows it.

11 Power grid
=============

A slice has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6.
The top adds M8 and M9 straps over the whole die, joined to the slices' M6 pins
and to the spine's grid by stacked vias. ``VDD`` and ``VSS`` are fed from M9
bumps, 50 um apart for each rail as a starting point. ``VDD_SENSE`` comes from
its own bump over the sensor and is never joined to the core grid, and the core
straps leave a gap there.

The static IR limit is 2% of the supply on each rail, 12.6 mV at 0.63 V. The
slice and top drops add, because the slice is fed at its M6 pins and the top's
grid carries that current from the bumps to those pins. The limit is shared out
as in the table below.

=========  ==========  ==========  ==================================================
Level      Share       At 0.63 V   Path
=========  ==========  ==========  ==================================================
slice      0.5%        3.2 mV      M6 pins through M5 and M6 straps to M1 and M2 rails
top        1.5%        9.5 mV      bumps through M9 and M8 to the slice pins and spine
=========  ==========  ==========  ==================================================

The top takes the larger share because its grid carries the current of all four
slices and the spine across the die, while a slice's grid spans at most 88 um.
``VDD_SENSE`` is held to the top's 1.5%. The power figures used for IR are given
below. The slices' SRAMs alone draw 56 mW, so the top's IR run loads each slice
with the SS power of its routed run.

======================  ==========  ==========================================
Load                    Figure      Note
======================  ==========  ==========================================
``fakeram7_256x32``     2 mW        each, 18 in the unit
``fakeregfile_64x64``   1.5 mW      each, 16 in the unit
``thermal_sensor``      0.378 mW    0.6 mA at 0.63 V, on ``VDD_SENSE``
``tmu_slice``           own run     SS power of the routed slice
======================  ==========  ==========================================

These figures are in the sign-off configuration, so the sensor's Liberty
carries no power figure.

12 Scan
=======

All flip-flops are scanned except the asynchronous stages of the two reset
synchronizers. The flow swaps and stitches the flip-flops with the project's
own scripts, because the PDK's scan flip-flop has only an inverting output. The
chains are listed below.

=========  ============================================================  ==========
Chain      Order                                                         Clock
=========  ============================================================  ==========
0 to 7     top's own segment, then chain ``k`` of slices 0, 1, 2 and 3   ``clk``
8          the top's ``pclk`` registers                                  ``pclk``
=========  ============================================================  ==========

Each slice has 8 chains. In the RTL the top already wires ``scan_in[k]``
through the four slices to ``scan_out[k]`` for ``k < 8``. Each slice's
``scan_out`` and the top's ``scan_out[8]`` are tied low there, and the flow
stitches the flip-flops into these paths.

13 Resets
=========

``rst_n`` and ``presetn`` are active low. Each is asserted asynchronously and
released through a two-stage ``tmu_reset_sync`` in its domain's clock. All other
flip-flops have a synchronous reset, because the PDK's scan flip-flops have no
asynchronous reset. Each slice's ``rst_n`` comes from a top flip-flop fed by
the synchronized core reset. ``rst_n`` is shared with the L2 and the texture
pipeline, which drop their outstanding transfers in the same reset.

``rst_n`` alone clears all core state: the request queue, the pipeline, the
output FIFO, the fills and tracker, the slice tags and buffers and the
registers. The header tag sweep restarts after release. Outstanding L2 reads
are forgotten. An APB access in progress completes with ``PSLVERR = 1`` and
no effect, or normally, as given in the Ketou-TMU Interface Specification,
section 8. Registers read their reset values afterwards.

``presetn`` alone clears the ``pclk`` side of the bridge. The core side drops
any access that it has not yet performed, core registers keep their values, and
sample traffic continues.

Each side of the bridge clears its handshake state while the other domain is in
reset. The toggle and the reset status of one side cross separately, so each
side synchronizes the other side's toggle through at least one more stage than
the other side's reset status, and reset status wins. A reset then cannot be read as an
acknowledge or as a request. The port behaviour in and after each reset is
given in the Ketou-TMU Interface Specification, section 6.

Each reset must be held low for at least four ``pclk`` periods and eight
``clk`` cycles (40 ns in func mode). The other side sees a reset through a
two-stage synchronizer in the receiving clock. To be caught at any phase,
the reset must cover a whole period of that clock. Two more edges pass it
through the synchronizer and one more clears the handshake registers. Four
``pclk`` periods cover this in ``pclk``, whatever the ratio of the clocks.
In ``clk``, eight cycles cover the synchronizer, the registered slice reset
and the deeper toggle synchronizers. At the func mode periods of section 9
the four ``pclk`` periods are the longer limit, and in shift mode, with
``clk`` at 10 ns, the eight cycles (80 ns) bind.

14 Spare cells
==============

Both levels carry spare cells in their base layers, so that a functional fix
of a few dozen gates and a few flip-flops can be made in metal alone. The
cells stand in clusters on a 25 um grid over the placement rows, moved off
the SRAMs, the slices and the sensor's keep-out, so that every register of a
level lies within 25 um (Manhattan) of a cluster. Each cluster serves a fix
of about ten gates and two registers, and a larger fix draws on the clusters
around it. The clusters hold about 1% of each level's final cells, as listed
below.

===========  ========  =====  ==========
Level        Clusters  Cells  Area (um2)
===========  ========  =====  ==========
tmu_slice    19        285    34.4
ketou_tmu    18        270    32.5
===========  ========  =====  ==========

Each cluster holds the cells below. The cells are those that such fixes use.
The flip-flops are the scan flip-flop that every register of the design
becomes, so a used spare joins a chain like any other register.

===================  =====  ==============================================
Cell                 Count  Use
===================  =====  ==============================================
INVx1                2      inverter
BUFx2                1      buffer
NAND2x1, NOR2x1      1, 1   gates
AND2x2               1      reset term of a flip-flop with reset
AOI21x1, OAI21x1     1, 1   complex gates
AO22x1               1      2:1 multiplexer, with one inverter
XOR2x2 or XNOR2x2    1      slice or top, the kind each level maps most
SDFHx1               2      flip-flops
TIELOx1, TIEHIx1     2, 1   input ties
===================  =====  ==============================================

The design resets synchronously through the D logic, and the PDK's
flip-flop with asynchronous reset has no scan twin. A spare flip-flop with
reset is therefore an SDFHx1 behind the cluster's AND2. Every input is tied
within its cluster: NAND and AND inputs to the TIEHI, other gate inputs to
one TIELO, and the flip-flops' CLK, D, SI and SE to the other. A spare
flip-flop is clocked by nothing until a fix joins its CLK to a leaf net of
the tree nearby, so it draws no clock power and the tree builder does not
see it. Spare flip-flops are on no scan chain. A fix that uses one must also
link it into the nearest chain in metal (SI from the previous register's QN,
its QN to the next SI, SE to the scan enable), which inverts that chain's
data beyond it.

The spares are inserted after global placement and scan stitching and
before repair, and are named ``spare_<cluster>_<cell>_<n>``. No spare has a
timed path. The gates, the ties and the gates' tie nets carry dont_touch, so
repair, the clock tree and the ECO rounds leave them alone. The flip-flops
and their tie net carry none, because the tree builder stops on a
dont_touch register among its sinks. A fix clears dont_touch on a spare
before it rewires it. The project's scan and unclocked-register checks leave
the spares out by their prefix, and ``scripts/spare_table.sh`` fails when a
cluster's mix differs from the table above or a register lies farther than
25 um from every cluster. The integration notes list every cluster.

15 Status of figures
====================

Cell counts, areas, the outline, timing, power and IR drop are those of
run top_reset_1, and the unit tables of section 1 those of the unit cell
report. The hit latency and throughput come from the bench's workload run.
Figures that rest on the fake SRAMs, or on the slice's abstract and
estimated views, are estimates.
