=================================
Ketou-TMU Interface Specification
=================================

1 Ports
=======

``ketou_tmu`` connects to the texture pipeline, the L2, the APB control bus and
the scan controller. Its ports are listed below. The budget is the input or
output delay outside the unit, with a minimum of 0. It counts from the clock
arrival at the unit's reference register, the register of the top level's
own logic nearest the mean clock arrival over the top level's own registers,
each slice being read as its timing view. This is the register that
sign-off times the ports against, and the unit's timing model states that
mean arrival as the insertion delay that the GPU's clock tree must meet. The slices' clock pins are
balanced so that their registers share that mean, so a reference chosen
over every register of the unit lies within a picosecond of it (Ketou-TMU
Integration Notes, section 5). All ports are timed with a
``BUFx2_ASAP7_75t_L`` driver and a 5 fF load.

==================  ====  =====  =======  ========  ====================================
Port                Dir   Bits   Clock    Budget    Function
==================  ====  =====  =======  ========  ====================================
``clk``             in    1                         core clock, 943 ps
``rst_n``           in    1      async              core reset, active low
``pclk``            in    1                         APB clock, 10 ns
``presetn``         in    1      async              APB reset, active low
``req_valid``       in    1      clk      380 ps    request valid
``req_ready``       out   1      clk      425 ps    request ready, from a flip-flop
``req_data``        in    96     clk      380 ps    request (section 2)
``smp_valid``       out   1      clk      425 ps    sample valid
``smp_ready``       in    1      clk      380 ps    sample ready
``smp_data``        out   32     clk      425 ps    sample (section 2)
``l2_req_valid``    out   1      clk      500 ps    L2 read request valid
``l2_req_ready``    in    1      clk      515 ps    L2 read request ready
``l2_req_addr``     out   40     clk      500 ps    byte address of a 32-byte line,
                                                    bits 4:0 constant 0
``l2_rd_valid``     in    1      clk      515 ps    L2 read data valid
``l2_rd_ready``     out   1      clk      500 ps    L2 read data ready, from a flip-flop
``l2_rd_data``      in    256    clk      515 ps    one line, byte ``b`` in bits
                                                    ``8b+7:8b``
``apb_paddr``       in    12     pclk     5 ns      byte address
``apb_psel``        in    1      pclk     5 ns      select
``apb_penable``     in    1      pclk     5 ns      access phase
``apb_pwrite``      in    1      pclk     5 ns      write
``apb_pwdata``      in    32     pclk     5 ns      write data
``apb_prdata``      out   32     pclk     5 ns      read data
``apb_pready``      out   1      pclk     5 ns      transfer done
``apb_pslverr``     out   1      pclk     5 ns      transfer error
``scan_en``         in    1      static             scan enable, 0 in func mode
``test_mode``       in    1      static             reset bypass, 0 in func mode
``scan_in``         in    9      shift    50%       chain inputs
``scan_out``        out   9      shift    50%       chain outputs
==================  ====  =====  =======  ========  ====================================

``req_ready`` and ``l2_rd_ready`` come from a flip-flop gated by the last
stage of the core reset synchronizer, with no path from an input.

The supplies are ``VDD`` and ``VSS`` for the core and ``VDD_SENSE`` for the
sensor alone. In shift mode both clocks run at 10 ns and the scan budgets are
50% of that period.

2 Request and sample
====================

The fields of ``req_data`` are listed below. All bits are used.

=======  =================  ================================================
Bits     Field              Meaning
=======  =================  ================================================
20:0     ``u``              luma x, signed, 8 fraction bits
41:21    ``v``              luma y, signed, 8 fraction bits
49:42    ``width_tiles``    frame width in tiles minus one
57:50    ``height_tiles``   frame height in tiles minus one
92:58    ``frame_base``     32-byte line address of the frame's header table
93       ``chroma_x_mid``   chroma samples lie midway between luma columns
94       ``chroma_y_mid``   chroma samples lie midway between luma rows
95       ``nearest``        point sampling instead of bilinear
=======  =================  ================================================

The fields of ``smp_data`` are listed below. Their values follow the
Ketou-TMU Specification, section 2.

=======  ==========  =====================================================
Bits     Field       Meaning
=======  ==========  =====================================================
9:0      Y           8 integer and 2 fraction bits
19:10    Cb          8 integer and 2 fraction bits
29:20    Cr          8 integer and 2 fraction bits
30       clamped     a luma or chroma coordinate was clamped at a frame edge
31       error       a tile looked up for the request has a format error
=======  ==========  =====================================================

3 Transfers
===========

A valid/ready port transfers on a rising ``clk`` edge at which both are
high. An output valid, once high, stays high with its data unchanged until the
transfer. An input valid may fall without a transfer. A port may take a
transfer in the first cycle its ready is high, including after a reset.

``req_ready`` is low during a core reset and for the first ``clk`` edges
after ``rst_n`` rises (section 6), while the request queue is full
(16 requests), and while an invalidate is running. At all other times
``req_ready`` is high. Each accepted request gives exactly one sample, and
samples leave in request order. With ``req_valid`` and ``smp_ready`` held high
and all lookups hitting, one sample leaves each cycle. A request accepted at
edge ``n`` is presented right after edge ``n+9`` and taken at ``n+10``, which is
a hit latency of 9 cycles against a limit of 11.

4 L2 port
=========

Each L2 read is one 32-byte line, and ``l2_req_addr[4:0]`` is always 0. The L2
must return lines in request order with a latency of at least one cycle.
``l2_rd_ready`` goes high after a core reset at the ``clk`` edge that
section 6 gives and stays high until the next core reset, because the unit
drops lines of finished fills itself. The L2 must answer all reads, including the read-ahead past the
end of a frame that the Ketou-TMU Specification, section 3, bounds.
Outstanding reads are forgotten in a core reset, and the L2 must drop them in
the same reset. The L2 latency for which the decode rate holds is derived in
the Ketou-TMU Specification, section 7.

5 Registers
===========

The registers are reached over APB3 on ``pclk`` and live in ``clk`` behind a
toggle bridge. Each access takes at least two ``pclk`` cycles plus the bridge
round trip, during which ``apb_pready`` is low. An address is mapped only when
all 12 bits equal one of the offsets below. An access to an unmapped address
completes with ``apb_pslverr`` high and read data 0, and has no effect. Bits
that are not listed read 0. Writes to read-only registers and read-only bits
are ignored without an error.

The register map is listed below.

========  ===============  =======  ===============  ===========================================
Offset    Name             Access   Reset            Contents
========  ===============  =======  ===============  ===========================================
0x000     ``CTRL``         RW       0x0000_0000      [0] ``INVALIDATE``
0x004     ``STATUS``       RO/W1C   0x0000_0000      status bits, below
0x008     ``THROTTLE``     RW       0x0000_0004      [7:0] issue interval while the alarm is
                                                     high
0x00C     ``SENSOR_CODE``  RO       0x0000_0000      [9:0] last sensor code, [31] a code has
                                                     been captured since reset
0x010     ``SENSOR_TRIM``  RW       0x0000_0080      [7:0] drives the sensor's ``TRIM``
0x014     ``REQ_COUNT``    RW       0x0000_0000      requests accepted
0x018     ``MISS_COUNT``   RW       0x0000_0000      replays, one per squash
0x01C     ``FILL_COUNT``   RW       0x0000_0000      slice fills started, one per slice fill
0x020     ``ID``           RO       0x4B54_0100      constant
========  ===============  =======  ===============  ===========================================

The three counters are 32 bits wide and wrap. Any write to a counter clears it,
whatever the data. A replayed request is counted once in ``REQ_COUNT``.

The ``STATUS`` bits are listed below.

=====  ==================  ======  ===================================================
Bit    Name                Access  Meaning
=====  ==================  ======  ===================================================
0      ``FORMAT_ERROR``    W1C     sticky, set by any tile decoded with a width above 8
1      ``ALARM``           RO      the sensor alarm after its synchronizer
2      ``ALARM_SEEN``      W1C     sticky, set while ``ALARM`` is high
3      ``SWEEP_BUSY``      RO      the header tag sweep is running
4      ``IDLE``            RO      no request queued, in flight or waiting in the
                                   output FIFO, and no fill
=====  ==================  ======  ===================================================

Read-ahead requests of finished fills can still be pending at the L2 port while
``IDLE`` is 1, and their lines are dropped.

Writing 1 to ``CTRL[0]`` starts an invalidate. ``req_ready`` goes low, and the
requests already queued or in flight finish their lookups normally, with fills
as needed. Their samples may still wait for ``smp_ready``, and a request
waiting for room in the output FIFO holds the invalidate. Then all slice tags
are cleared and the header tags are swept for 256 cycles.
``CTRL[0]`` reads 1 until this is done, and then intake resumes. A write of 1
while an invalidate runs has no further effect, and a write of 0 has none.

While the synchronized alarm is high and requests wait, one request enters the
lookup pipeline every ``max(THROTTLE, 1)`` cycles, so ``THROTTLE = 0`` behaves
as 1. ``SENSOR_TRIM[7:0]`` drives ``TRIM`` directly. ``SENSOR_CODE`` takes
``CODE`` in each cycle that ``CODE_VALID`` is high.

6 Resets at the ports
=====================

Each reset is asserted asynchronously and must be held low for the minimum
length derived in the Ketou-TMU Specification, section 13. ``test_mode``
bypasses both synchronizers for the logic behind the ports. The five
handshake outputs still wait for each synchronizer's last stage, so in test
mode ``req_ready`` and ``l2_rd_ready`` go high at the second ``clk`` edge
after ``rst_n`` rises. In func mode the core reset lasts until its
synchronizer releases it at the second ``clk`` edge after ``rst_n`` rises,
and ``req_ready`` and ``l2_rd_ready`` go high at the third, so the first
transfer can be at the fourth.

The port states in each reset are listed below. Each of the five handshake
outputs is 0 at every edge while its own domain's reset is low (``presetn``
for ``apb_pready``, ``rst_n`` for the others) and falls asynchronously as soon
as that reset falls.

==================  =============================================  =========================
Port                ``rst_n`` low (core reset)                     ``presetn`` low
==================  =============================================  =========================
``req_ready``       0                                              unaffected
``smp_valid``       0                                              unaffected
``l2_req_valid``    0                                              unaffected
``l2_rd_ready``     0                                              unaffected
``apb_pready``      an access completes with ``apb_pslverr`` 1,    0
                    read data 0 and no effect, or normally
                    (section 8)
==================  =============================================  =========================

After a core reset all registers read their reset values, the header tag sweep
runs, and the tile caches are empty. After an APB reset the core registers keep
their values and sample traffic is not interrupted.

7 Sensor
========

``u_sensor`` is an analog black box inside the unit. Its pins are listed below.

===============  ======  ========================================================
Pin              Dir     Timing and use
===============  ======  ========================================================
``CLK``          in      ``clk``
``TRIM[7:0]``    in      setup 100 ps and hold 40 ps to ``CLK``, from
                         ``SENSOR_TRIM``
``CODE[9:0]``    out     launched 200 ps after ``CLK``
``CODE_VALID``   out     launched 200 ps after ``CLK``
``ALARM``        out     asynchronous, no timing arc, synchronized into ``clk``
``VDD_SENSE``    supply  0.6 mA
``VSS``          supply
===============  ======  ========================================================

The behavioural model pulses ``CODE_VALID`` for one cycle every 32 ``CLK``
cycles, with ``CODE = clamp(temperature + TRIM - 128, 0, 1023)``. The
temperature and the alarm are the variables ``temperature`` (``logic [9:0]``)
and ``alarm`` (``logic``) in the package ``thermal_sensor_env``, which the
testbench sets.

8 Concurrent events
===================

The outcome wherever two events can meet on one address or resource is listed
below. Where the order is free, either result is correct and a testbench must
accept both.

====================================  ==================================================
Case                                  Outcome
====================================  ==================================================
a lookup on the victim of a fill      A lookup sampled in the ``fl_start`` cycle may hit
                                      or miss the victim (order free). A hit reads the
                                      old tile, because the victim's first SRAM write
                                      comes at least 3 cycles after ``fl_start``. A
                                      lookup sampled at a later edge misses on the
                                      victim. A lookup of the new key sampled after the
                                      edge that registers ``fs_done`` hits the new tile.

two misses on one tile                Only the oldest request starts fills, and each
                                      younger request is squashed and replayed. The tile
                                      is filled once, the younger request hits it, and
                                      ``FILL_COUNT`` rises by one for it.

misses in two slices for one request  Each slice gets its own fill, the two fills can
                                      overlap, and ``FILL_COUNT`` rises by two.

a miss during the header tag sweep    The fill waits until the sweep ends. After a core
                                      reset, requests are accepted while the sweep runs,
                                      and their samples are correct.

a header fill and a header lookup on  The header cache is single-ported, so the fill
one index                             engine takes them in turn, in either order (order
                                      free). A lookup after the write sees the new tag.
                                      Samples are correct either way, and only the
                                      number of header reads can differ.

a luma read and a decoder write on    The read wins and the write waits one cycle. The
one bank                              sample is unaffected, and the fill can end one
                                      cycle later for each such wait.

a chroma read and write in one cycle  They cannot meet on one word, because a slot being
                                      filled is not hit. The 1R1W macro would return
                                      the old word.

a line of a finished fill             Dropped by the top and not sent to the slice.

an APB access around a core reset     An access in progress at any time from the fall
                                      of ``rst_n`` to two ``pclk`` periods after the
                                      core reset ends completes either with
                                      ``apb_pslverr`` 1, read data 0 and no effect, or
                                      normally (order free), never with an error and
                                      an effect. An access that the core had already
                                      performed when ``rst_n`` fell can still complete
                                      without error if its acknowledge is already
                                      crossing into ``pclk``, up to four ``pclk``
                                      periods (40 ns) after ``rst_n`` falls. Its effect
                                      is then lost in the reset like any other register
                                      state.

an APB reset during an access         The core performs the access or drops it (order
                                      free). No register changes without a bus write.

an APB access just after an APB       In func mode the bridge neither starts nor
reset                                 answers an access before the fifth ``pclk`` edge
                                      after ``presetn`` rises, when both stages of its
                                      core status synchronizer hold a sample taken
                                      after the APB reset. ``apb_pready`` stays low
                                      until then, so an access started at once after
                                      the reset takes two ``pclk`` periods longer.

a write of ``CTRL[0] = 1`` during     Requests accepted before ``req_ready`` falls
traffic                               finish their lookups normally, with fills as
                                      needed, before any tag is cleared. After
                                      ``CTRL[0]`` reads 0 again, the first request that
                                      needs a tile fetches its header and payload from
                                      L2 again.

the alarm during traffic              Throttling starts and stops a few cycles after
                                      ``ALARM`` changes (order free with respect to
                                      requests in flight). Samples stay correct and in
                                      order.

a ``THROTTLE`` write while the alarm  The new interval applies from the next issue or
is high                               the one after (order free).

a counter write and a counted event   The counter then holds 0 or the count of that
in one cycle                          cycle's events (order free).

a W1C write and a new set in one      The bit reads 0 or 1 afterwards (order free). The
cycle                                 tile's error bit still flags each later sample
                                      from the faulty tile.

a ``SENSOR_CODE`` read and a new      The read returns the old or the new code (order
code                                  free), not a mix.
====================================  ==================================================

9 Slice ports
=============

``tmu_slice`` is hardened once and placed four times. All its ports are on
the south edge and are registered inside the slice and in the top. The ports are
listed below, with ``SEQ_W`` = 4 and ``KEY_W`` = 38.

====================  ====  ====  ==================================================
Port                  Dir   Bits  Function
====================  ====  ====  ==================================================
``clk``               in    1     core clock
``rst_n``             in    1     synchronous reset, active low, from a top flip-flop
``scan_en``           in    1     scan enable, clock gate test pins
``test_mode``         in    1     test mode
``scan_in``           in    8     chain inputs
``scan_out``          out   8     chain outputs, tied low in the RTL
``lk_valid``          in    1     lookup for this slice
``lk_seq``            in    4     sequence tag
``lk_key``            in    38    tile key
``lk_y_present``      in    1     the luma footprint touches the tile
``lk_y_x``            in    5     ``x0 - 16*tx`` modulo 32, signed
``lk_y_y``            in    5     ``y0 - 16*ty`` modulo 32, signed
``lk_c_present``      in    1     the chroma footprint touches the tile
``lk_c_x``            in    4     ``c0 - 8*tx`` modulo 16, signed
``lk_c_y``            in    4     ``r0 - 8*ty`` modulo 16, signed
``lr_hit``            out   1     the key is in a valid entry
``lr_miss``           out   1     the key is in no valid entry
``lr_seq``            out   4     ``lk_seq`` of the lookup
``lr_err``            out   1     error bit of the hit entry, 0 on a miss
``qd_y_valid``        out   1     ``lk_y_present`` of a hit
``qd_c_valid``        out   1     ``lk_c_present`` of a hit
``qd_seq``            out   4     ``lk_seq`` of the lookup
``qd_y``              out   32    four luma pixels, lane ``k`` in bits ``8k+7:8k``
``qd_cb``             out   32    four Cb pixels
``qd_cr``             out   32    four Cr pixels
``fl_start``          in    1     start a fill
``fl_flush``          in    1     clear all valid bits
``fl_key``            in    38    key of the tile being filled
``fl_start_bit``      in    8     first payload bit in the first line, a multiple
                                  of 8 (bits 1:0 are not read)
``fl_line_valid``     in    1     ``fl_line`` holds the next payload line
``fl_line``           in    256   payload line
``fs_credit``         out   1     one line consumed and freed
``fs_done``           out   1     all 24 subblocks written, entry valid
``fs_err``            out   1     tile error bit, with ``fs_done``
====================  ====  ====  ==================================================

The positions on ``lk_*`` matter only when the matching present flag is 1, and
then they lie in -1 to 15 for luma and -1 to 7 for chroma. Lane 0 of a quad is
``(x, y)``, lane 1 ``(x+1, y)``, lane 2 ``(x, y+1)`` and lane 3 ``(x+1, y+1)``,
with ``(x, y)`` taken from ``lk_y_x`` and ``lk_y_y``, or from ``lk_c_x`` and
``lk_c_y`` for chroma. A lane whose position lies outside the tile reads 0.

10 Slice port timing
====================

The cycle timing at the slice ports is listed below, with ``n`` the slice edge
that samples ``lk_*``. Each output pulse lasts one cycle.

========================  ======================================================
Event                     Timing
========================  ======================================================
lookup result             ``lr_hit`` or ``lr_miss`` after edge ``n+1``, once for
                          each ``lk_valid``.

quad                      ``qd_*`` after edge ``n+3``, for hits only. A miss
                          gives both valids 0. ``qd_y`` is undefined while
                          ``qd_y_valid`` is 0, and ``qd_cb`` and ``qd_cr``
                          while ``qd_c_valid`` is 0.

fill start                ``fl_start`` picks the round-robin victim, clears its
                          valid bit at once and empties the payload buffer and
                          window. ``fl_key`` is stored in the victim's tag.

fill lines                ``fl_line_valid`` in order, one line a pulse, never in
                          the ``fl_start`` cycle of the new fill, and only while
                          the top holds a credit. The top has 8 credits per
                          slice, restored at each ``fl_start``.

decode start              At ``fl_start_bit`` of the first line to arrive.

first victim write        At least 3 cycles after ``fl_start``.

credit                    ``fs_credit`` once for each line consumed and freed.
                          Lines emptied at ``fl_start`` return none.

fill done                 ``fs_done`` with ``fs_err``. A lookup sampled after the
                          edge that registers ``fs_done`` hits the new tile.

flush                     ``fl_flush`` is sent only while the slice is idle.
========================  ======================================================

The slice's port budgets follow from these registered boundaries and are
given below as the delay outside the slice, counted from the clock edge at
the slice's reference register. The slice keeps the rest of the period for
its side of each boundary path.

=========================  ======  ===========  ===========  ===========
Ports                      Mode    Max          Min          Slice keeps
=========================  ======  ===========  ===========  ===========
``lk_*``, ``fl_*``,        func    60%          0            40%
``scan_in``, others
``rst_n``, ``fl_start``,   func    40%          0            60%
``fl_line_valid``
``lr_*``, ``qd_*``,        func    55%          -60 ps       45%
``fs_*``
``scan_out``               func    60%          0            40%
every input                shift   50%          0            50%
``lr_*``, ``qd_*``,        shift   50%          -60 ps       50%
``fs_*``
``scan_out``               shift   52%          0            48%
=========================  ======  ===========  ===========  ===========

The minimum of the data outputs comes from the top's capturing registers,
which are clocked later than a copy's reference register and need the data
held up to 53.3 ps after its edge at SS (run ``clean_rebuild_4``). The
slice must therefore hold those outputs until 60 ps after the edge. Each
chain's tail leaves ``u_slice3`` straight for a top scan port, through the
top's output buffer, and that port keeps half the period of its own. The
top needed up to 526.4 ps after ``scan_out`` in func mode and 5,055.4 ps in
shift mode at SS, so ``scan_out`` leaves it 60% and 52%.

``rst_n``, ``fl_start`` and ``fl_line_valid`` reach clock-gate enables in
the slice (every gate's hold-open term, the tag entries' and the payload
lines' gates), and the gates are clocked 90 to 160 ps ahead of the slice's
registers, so the slice needs more of the period on those inputs. The top
drives each from a register of its own. The fill inputs reach the slice pins
at most 306 ps and ``rst_n`` at most 241 ps after the reference edge at SS
(run ``clean_rebuild_5``), so they are given 40%.

The slice's sign-off configuration holds these budgets, and flat timing holds
each copy to them in context.
