=============================================================
Run exception_endpoints: endpoints under the top's exceptions
=============================================================

1 Purpose
=========

Each mode's SDC of the top bounds the two reset ports, both crossings
between ``clk`` and ``pclk`` and the sensor's ``ALARM`` pin with
``set_max_delay 943 -ignore_clock_latency`` and removes their hold checks
with ``set_false_path -hold``, ten exceptions in each mode. Sign-off's
figure ``excepted_endpoints`` was 1,650 at release 1.2 (run
``clean_rebuild_7``, commit ``c7ac6a6``) and 1,654 in run ``top_reset_1``
(layout sources of commit ``46c7ed1``). The constraints are the same in
both commits, and the design differs only by the reset fix of record
``reset_faults`` (``63c84a6``, ``acc65dd``, ``18edb63``).

Release 1.2's final netlist is not kept, so the top's RTL of both commits
was synthesized with ``make synth-top`` in build folders of their own,
against run ``top_reset_1``'s routed slice views (the slice's pins are the
same in both commits). The flow's cell report gives 21,343 and 21,415
cells, each 7 above sign-off's figure for its release (21,336 and
21,408). The netlist of ``46c7ed1`` is the same as run ``top_reset_1``'s
``synth.v`` apart from source-path attributes.

Each netlist was read with the kit's SS Liberty and the slice's and the
sensor's SS views, as ``flow/top/setup.tcl`` loads them, then one mode's
SDC. ``scripts/exception_endpoints.tcl`` then listed, for each exception
of that SDC, the endpoint of every path under it (``find_timing_paths``,
one path an endpoint).

2 Endpoints added
=================

Every exception covers the same endpoints in both commits except the two
``presetn`` exceptions of shift mode, as the counts below show. A
``set_false_path -hold`` line lists the same endpoints as the
``set_max_delay`` line on the same points above it, so the two are given as
one row.

=====  ==========================  ===========  =============  =============
Mode   Exceptions from             SDC lines    ``c7ac6a6``    ``46c7ed1``
=====  ==========================  ===========  =============  =============
func   ``rst_n``                   123, 124     3              3
func   ``presetn``                 128, 129     3              3
func   ``pclk`` to ``clk``         138, 139     158            158
func   ``clk`` to ``pclk``         142, 143     35             35
func   ``u_sensor/ALARM``          154, 155     1              1
shift  ``rst_n``                   95, 96       387            387
shift  ``presetn``                 99, 100      44             46
shift  ``pclk`` to ``clk``         109, 110     43             43
shift  ``clk`` to ``pclk``         113, 114     35             35
shift  ``u_sensor/ALARM``          125, 126     1              1
=====  ==========================  ===========  =============  =============

Over the twenty exceptions this gives 1,420 endpoints at ``c7ac6a6`` and
1,424 at ``46c7ed1``, and 464 and 466 distinct pins over both modes. The
two pins added are the D inputs of the bridge's new ``status_sampled``
register, each under two exceptions of shift mode, which makes the four
added endpoints.

===============================================================  =====  ==========================================
Endpoint                                                         Mode   Exceptions
===============================================================  =====  ==========================================
``u_apb_bridge_pclk.status_sampled[0]$_DFF_P_/D``                shift  ``set_max_delay 943 -from presetn``, line 99
``u_apb_bridge_pclk.status_sampled[0]$_DFF_P_/D``                shift  ``set_false_path -hold -from presetn``, line 100
``u_apb_bridge_pclk.status_sampled[1]$_SDFF_PN0_/D``             shift  ``set_max_delay 943 -from presetn``, line 99
``u_apb_bridge_pclk.status_sampled[1]$_SDFF_PN0_/D``             shift  ``set_false_path -hold -from presetn``, line 100
===============================================================  =====  ==========================================

Commit ``acc65dd`` added ``status_sampled``, which is cleared by the
bridge's reset input, the ``sync_rst_n`` output of ``u_apb_reset``. In
shift mode ``test_mode`` is 1 and that output takes ``presetn`` straight
from the port, so ``presetn`` reaches the D input of both bits (bit 0 is
synthesized as a flip-flop whose D input is that reset). In
functional mode ``test_mode`` is 0 and ``presetn`` stops at the bypass
gate, which both commits list as an internal endpoint of the ``presetn``
exceptions (``_28851_/A1`` and ``_27771_/A1``). The paths in shift mode on
``46c7ed1``'s netlist::

    Startpoint: presetn (input port clocked by pclk)
    Endpoint: u_apb_bridge_pclk.status_sampled[0]$_DFF_P_
      176.4   data arrival time
      757.9   slack (MET)
    Startpoint: presetn (input port clocked by pclk)
    Endpoint: u_apb_bridge_pclk.status_sampled[1]$_SDFF_PN0_
      110.1   data arrival time
      821.0   slack (MET)

The five handshake ports add no endpoint. Their gate takes the
synchronizer's last stage (``port_rst_n``), which ``test_mode`` does not
bypass, so shift mode has no path from a reset port to them, as commit
``18edb63`` intended. In functional mode a reset port's paths end at the
synchronizer stages' ``RESETN`` pins, because OpenSTA does not time through
a flip-flop's clear-to-output arc unless ``sta_preset_clear_arcs_enabled``
is set, and sign-off's timing session does not set it. With it set, the
listing of ``46c7ed1`` grows by 124 pins (the five ports, the request
queue's ``issue_data`` and the bridge's request registers among them),
far more than the figure's rise of four.

3 Endpoints renamed
===================

Other pins changed only their names, so the counts stay the same. They
are listed below.

=============================================================  =============================================================
``c7ac6a6``                                                    ``46c7ed1``
=============================================================  =============================================================
``u_core_reset.stage2$_DFF_PN0_/RESETN``                       ``u_core_reset.port_rst_n$_DFF_PN0_/RESETN``
``u_apb_reset.stage2$_DFF_PN0_/RESETN``                        ``u_apb_reset.port_rst_n$_DFF_PN0_/RESETN``
``u_request_queue.req_ready$_SDFF_PN0_/D``                     ``u_request_queue.ready_q$_SDFF_PN0_/D``
``u_fill_engine.l2_req_valid$_SDFF_PN0_/D``                    ``u_fill_engine.request_valid$_SDFF_PN0_/D``
``u_fill_engine.l2_rd_ready$_DFF_P_/D``                        ``u_fill_engine.rd_ready_q$_DFF_P_/D``
``u_apb_bridge_pclk.apb_pready$_SDFF_PN0_/D``                  ``u_apb_bridge_pclk.pready_q$_SDFF_PN0_/D``
``u_apb_bridge_pclk.u_core_reset_sync.stage1$_SDFF_PN1_/D``    ``u_apb_bridge_pclk.u_core_reset_sync.stage1$_SDFF_PN0_/D``
``u_apb_bridge_pclk.u_core_reset_sync.sync_out$_SDFF_PN1_/D``  ``u_apb_bridge_pclk.u_core_reset_sync.sync_out$_SDFF_PN0_/D``
``_26746_/B``, ``_28851_/A1``                                  ``_26831_/B``, ``_27771_/A1``
=============================================================  =============================================================

The status synchronizer's stages now reset to 0 (commit ``acc65dd``),
which changes their cell names. The last row holds the inputs of the two
bypass gates, which synthesis numbered again.

4 Final netlist
===============

Run ``top_reset_1``'s final database (``ketou_tmu/final.odb`` of its
build, with the slice's final views) gives the same lists as the
synthesized netlist of ``46c7ed1``: 200 endpoints in functional mode, 464
in shift mode, 1,424 over the twenty exceptions and 466 distinct pins, both
``status_sampled`` inputs among them.

5 Commands
==========

Both commits were synthesized from a checkout of their own, with the
build folder given on the command line. ``$trace`` is a folder outside the
checkout and ``$run`` is run ``top_reset_1``'s build::

    git archive c7ac6a6 | tar -x -C $old_checkout
    make -C $old_checkout synth-top TOP_BUILD=$trace/old/ketou_tmu \
        TOP_SLICE_EARLY_VIEWS=$run/tmu_slice/views_routed
    make synth-top TOP_BUILD=$trace/new/ketou_tmu \
        TOP_SLICE_EARLY_VIEWS=$run/tmu_slice/views_routed

Each netlist and mode was listed in its own session of
``openroad -no_init -exit -threads 4``, with ``EXCEPTION_SDC`` set to the
mode's SDC and ``EXCEPTION_MODE`` to the mode. ``$slice_views`` is the
routed slice's views for the synthesized netlists and the final slice's
views for run ``top_reset_1``'s final database::

    source flow/common/kit.tcl
    kit_read_liberty SS
    read_liberty $slice_views/tmu_slice_SS.lib
    read_liberty views/thermal_sensor_ss.lib
    read_db $trace/new/ketou_tmu/synth.odb
    read_sdc constraints/ketou_tmu.shift.sdc
    source scripts/exception_endpoints.tcl

Part of the listing of ``46c7ed1`` in shift mode::

    exception shift  line 99     46 endpoints  set_max_delay 943 -ignore_clock_latency -from [get_ports presetn]
    endpoint  shift  line 99   u_apb_bridge_pclk.status_sampled[0]$_DFF_P_/D
    endpoint  shift  line 99   u_apb_bridge_pclk.status_sampled[1]$_SDFF_PN0_/D
    exception shift  line 100    46 endpoints  set_false_path -hold -from [get_ports presetn]
    union     shift  464 endpoints under 10 exceptions

The lists of both commits were compared with ``sort`` and ``diff`` over
the ``endpoint`` lines.

6 Checks and limits
===================

The script stops with an error, and ``openroad`` exits 1, on a missing SDC,
on an exception option that it does not handle and on an exception that no
path meets. Each was seen once, on copies of the shift SDC with
``set_max_delay 100 -rise_from [get_ports rst_n]`` and with a bound from
``rst_n`` to ``scan_out[0]`` added::

    exception_endpoints: line 128, option -rise_from is not handled
    exception_endpoints: line 129, no path under "set_max_delay 100 -from [get_ports rst_n] -to [get_ports {scan_out[0]}]"
    exception_endpoints: cannot read /nonexistent.sdc

Not checked here:

- Release 1.2's final netlist is not on disk, so the synthesized netlists
  of both commits were compared instead. For ``46c7ed1`` the synthesized
  and final netlists give the same lists.
- Sign-off's absolute figure was not reproduced. The listing gives 1,420
  and 1,424 endpoints over the exceptions, 230 below sign-off's 1,650 and
  1,654 in both commits, and how sign-off counts was not traced. That the
  two new pins under two exceptions each are sign-off's four rests on the
  listing being otherwise unchanged.
- A ``-hold`` false path is listed by the max paths between its points,
  because OpenSTA keeps no path under a false path.
- Only the SS views were loaded. The other corners share the netlist and
  the SDC, so their endpoints are not expected to differ.
