Synchronized reset assertion
============================

Until this run the ready and valid outputs were gated straight from the reset
pins, so a reset falling between two edges pulled ``ch_ready``, ``res_valid``
and the AXI4-Lite handshakes low in the middle of a cycle, inside the input
budget of a neighbour that keeps running. The two flops of each reset
synchronizer now sample the pin on assertion too. The ports close on the
second edge that samples the pin low, and the units are cleared two edges
later. A bench monitor that fails any ready or valid change between two edges
failed on the old synchronizer in the ``core_reset``, ``cfg_reset`` and
``min_reset`` runs::

    [1139] FAIL ch_ready changed at 772.412 ns, not on a rising edge of clk
    [1202] FAIL s_axil_wready changed at 814.956 ns, not on a rising edge of cfg_clk

Three layouts followed, each checked with ``signoff run --only`` before the
whole sign-off.

Hidden transfers and the minimum reset
--------------------------------------

With the ports closed but the units still running, the channel input, the
result queue and the AXI4-Lite slave took transfers on the edge in between
from their ungated registers, which the neighbour never saw taken. Their
handshakes now use the gated ports. The old result queue and slave fail the
new checks in ``core_reset`` and ``cfg_reset`` (a result popped on edge 3, a
read taken on edge 3 that holds back a COMMIT). The old channel input shows no
difference at the ports, because every effect of a beat taken on edge 3 is
registered first and the clear on edge 4 takes precedence.

The four-state reset check then failed at the old minimum of four ``clk``
cycles::

    reset: ch_ready unknown at 1 checks, from 4746 ps
    RESET X FAIL

``CTRL`` and the masks are now cleared only on the fourth ``cfg_clk`` edge, so
with both resets together the channel input could leave reset while
``CTRL.enable`` still held its old value. ``rst_n`` must now stay low for
eight ``clk`` cycles, the same 5.43 ns as ``cfg_rst_n``. A bench run with both
resets at four ``clk`` cycles takes a waiting header before ``CTRL.enable`` is
written and fails.

Reset pin in the handshake logic
--------------------------------

The layout with gated handshakes failed the crossing check::

    FAIL  crossings    3 of 4 items passed, 86 s
            fail reset/rst_n: rst_n to u_chan_in.gap_q[0]: stage 1 of 2 (u_chan_in.gap_q[0]) must feed
            one flip-flop of its own clock and nothing else ...

The ports took the synchronizer's output behind the scan bypass, and
synthesis merged the bypass of the pin into the channel input's handshake
logic (an OA222 with the pin on two inputs), so the pin reached nine flops
in mission mode. The ports now take the second synchronizer flop alone, in
scan mode too. The crossing, sdc, constrained and exceptions checks then
passed (4, 23, 19 and 3 items), and the two shift-mode false paths from the
reset pins to the ports were removed because nothing was left for them to
match.

Figures
-------

Slacks are from ``signoff run --only slack,electrical`` (setup at SS, hold at
FF, both modes).

==========================  ==============  ==============  ==============
 Figure                      280d37d         87be995         befa3c2
==========================  ==============  ==============  ==============
 setup slack                 +16.5 ps        +20.0 ps        +24.5 ps
 hold slack                  +9.4 ps         +5.8 ps         +3.8 ps
 crossings                   pass            fail            pass
 electrical                  13 of 13        13 of 13        13 of 13
==========================  ==============  ==============  ==============

On the befa3c2 layout the own checks for scan shift, SLVT share, lane fanout,
clock trees and latency passed. The utilization check failed at 66.5% on the
routed layout (17,808 um2 of cells and 6,742 um2 of macros over 36,936 um2 of
core) against 63% within 3 points. The placed design stands at 64.2%. Most of
the growth from placement to routing is about 7,900 hold buffers, which
runs/005 found mostly on the scan shift paths. The miss is listed in signoff/pending.

Worst paths
-----------

The paths below are from the befa3c2 layout. At SS the worst setup path in
``func`` runs through the full adders of lane 0, from ``v_controls_q[11]`` to
``x1_re_q[22]``::

    Startpoint: g_lane[0].u_lane.v_controls_q[11]$_DFF_P_
    Endpoint: g_lane[0].u_lane.x1_re_q[22]$_DFF_P_
        22   13.8237    0.1005    0.1104    0.4286 ^ g_lane[0].u_lane.v_controls_q[11]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
         2    3.2175    0.1169    0.1061    0.6067 v _160564_/SN (FAx1_ASAP7_75t_L)
         3    2.6745    0.1028    0.1172    0.7240 v _160570_/SN (FAx1_ASAP7_75t_L)
         1    1.4322    0.0191    0.0314    0.9163 ^ _190662_/Y (MAJx2_ASAP7_75t_L)
                        0.0191    0.0003    0.9167 ^ g_lane[0].u_lane.x1_re_q[22]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                 -0.0200    0.9324   clock uncertainty
                                  0.0325    0.9649   clock reconvergence pessimism
                                 -0.0237    0.9412   library setup time
                                            0.0245   slack (MET)

In ``shift`` it is the bound from ``rst_n`` to the channel input's
``ready_q``::

    Startpoint: rst_n (input port)
    Endpoint: u_chan_in.ready_q$_DFF_P_
         1    0.7398    0.0098    0.0023    0.0023 ^ rst_n (in)
         2   14.3644    0.0954    0.0814    0.1331 ^ _176390_/Y (AO22x2_ASAP7_75t_L)
         1    0.6196    0.0140    0.0242    0.2504 ^ _190915_/Y (AO21x1_ASAP7_75t_L)
                        0.0140    0.0000    0.2505 ^ u_chan_in.ready_q$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                  0.6782    0.6782   max_delay
                                 -0.0229    0.6552   library setup time
                                            0.4048   slack (MET)

The worst hold path at FF is the same in both modes::

    Startpoint: u_chan_in.wr_data_q[14]$_DFFE_PP_
    Endpoint: g_chan_buf[0].g_bank[1].u_buf.u_macro
         3    5.4979    0.0367    0.0427    0.1999 ^ u_chan_in.wr_data_q[14]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
         8   66.4063    0.0544    0.0107    0.2106 v rebuffer996/Y (INVx8_ASAP7_75t_L)
                        0.0821    0.0295    0.2401 v g_chan_buf[0].g_bank[1].u_buf.u_macro/wd_in[14] (fakeram_256x64)
                                  0.0080    0.1955   clock uncertainty
                                 -0.0092    0.1863   clock reconvergence pessimism
                                  0.0500    0.2363   library hold time
                                            0.0038   slack (MET)
