==================================
Run record: ECO on flow-full3
==================================

1. Method
=========

``make flow-eco`` reads the routed database of flow-full3 (``5_route.odb``
of variant ``base``) into variant ``eco``. It extracts the wires with the
kit's OpenRCX rules and the cut resistances that sign-off uses, scales the
capacitance by 1.12 for slow and 0.88 for fast, and repairs design rules,
setup and hold on those parasitics. It then legalizes, destroys the wires of
every net whose cells changed, and routes again incrementally. The ECO ran
at six threads (``FLOW_CORES=6``) beside the sign-off run of the same
layout.

2. Extraction against sign-off
==============================

Before any change the ECO's own timing equals the sign-off figures of the
same layout to the picosecond, as it did on flow-full2.

=====================  ===================  ===================
Figure                 ECO extraction       Sign-off
=====================  ===================  ===================
func setup, slow       -0.753 ns            -0.75317 ns
func hold, worst       -1.094 ns            -1.0939 ns (slow)
setup TNS              -34.639 ns           -34.63 ns
=====================  ===================  ===================

3. Repair
=========

The repair took about 10 minutes and gave the figures below (ECO
extraction, new nets without parasitics).

==============================  ==============================================
Step                            Result
==============================  ==============================================
repair_design                   47 slew, 47 fanout and 43 capacitance misses;
                                89 buffers in 137 nets, 3 cells resized
repair_timing, setup            64 cells sized up, pins swapped on 26 cells;
                                worst setup +0.023 ns, no miss
repair_timing, hold             11 hold buffers; worst hold -0.109 ns at
                                ``u_core.u_sb.ctx_look_tail[1]`` (RSZ-0064)
==============================  ==============================================

The hold repair on the test clocking, which the first attempt also ran,
inserted 3,309 buffers and brought shift hold from -2.980 to +0.030 ns, but
func setup then fell from +0.023 to -1.502 ns. It is no longer part of the
ECO. The shift misses need the tree changes in ``clock-analysis.rst``.

4. Routing
==========

Detailed placement moved enough cells that 8,533 nets lost their wires. The
incremental global route ran for over 35 minutes without a result and was
stopped; with ten congestion iterations and overflow allowed it ended with
``GRT-0115`` (congestion left to the detailed router). The detailed route
then stopped at its first pass::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(556.08, 668.175) end=(558.72, 656.935), layer Metal2 on net net50952
    ...
    Error: eco.tcl, 106 DRT-1010

77 such segments were reported, on nets of inserted buffers (``net50952``)
and on older nets (``net8478``). The nets of the 26 pin-swapped cells had
kept their old wires, because the ECO compared only master, place and
orientation, so the ECO now compares each pin's net as well (10,840 nets
rerouted instead of 8,533). The detailed route stopped the same way again,
with 28 segments on other nets.

A scan of every wire in the database (decoding each path and looking for a
step that changes both coordinates) found no such segment in the routed
database of flow-full3, none after the repair and legalization, and none
after the incremental global route. The third attempt still reported::

    [INFO DRT-0195] Start 0th optimization iteration.
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(615.84, 319.855) end=(616.32, 320.04), layer Metal4 on net net50275
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(654.24, 557.87) end=(653.28, 567.84), layer Metal2 on net net50894

The segments therefore arise inside the detailed router's first pass, not
in the database that it reads. Many of them start on the same few
ordinates (557.87, 946.7 and 1069.32 um), which lie on the edges of the
SRAM rows and the PHY quarter. The cause has not been found. The next step
is the full detailed route from the kept guides, with every signal wire
destroyed, which takes about as long as the flow's own detailed route
(75 min at 14 threads).

5. Not done
===========

No routed ECO database exists, so neither the flow's final report nor
sign-off has judged the repair. The figures of section 3 rest on the ECO's
own extraction before rerouting, and on no parasitics for the new nets, so
they are estimates. One attempt was stopped to keep memory free for the
sign-off DRC decks that ran beside it.
