Hold exception on the product buffer's bank copy
=================================================

Release 1.1 (runs/016) missed the recovery's target of 95,000 placed cells
by 1,132, with 6,718 hold cells. About 2,000 of them padded the copy of the
product buffer's fill bank into its active bank. Each fill entry and the
active bank have clock gates of their own, and the active bank's subtree
arrives later than some fill subtrees, so each of the 2,101 copy paths, a
bare register-to-register wire, needed delay at FF.

The copy never needs that hold check. The active bank takes the fill bank
only on an edge that writes no fill register, so data launched on the copy
edge cannot reach the active bank on the same edge. 46dce4f moves the hold
check of the copy one cycle back in both modes. In shift mode every flop
takes its scan input, so the copy's data pins take nothing there. The
assertions of tb/pbuf_checks.sv (59d0796), bound into the product buffer,
check the rule on every copy of every run of the top bench. On a copy of the
RTL whose fill bank turns ready on any result write, the directed run failed
at 896 ns.

Two runs failed on the way:

* The first layout with the exception (not committed, its pattern also took
  in ``active_valid``) read a setup miss of 20.5 ps in the column terms after
  routing. Its ECO ran only
  the setup moves that change a few cells and changed nothing. The whole
  repair, tried on the same routed database, reached -0.1 ps with 136
  buffers, and 48cbf94 lets the ECO use it. The layout of this run has no
  setup miss, so it does not reach that repair.
* The slack check on the layout of 46dce4f failed hold at FF on 272 copy
  endpoints (worst -6.1 ps). The sign-off reads the layout's bracketed names
  escaped, so the SDC's pattern ``active\[*\]*/D`` matched nothing there
  (STA-0363), although the flow had matched all 2,101 pins. 2ba954f selects
  the pins by a loop over ``u_search.u_pbuf.active*/D`` that leaves out
  ``active_valid``, and the same check then passed every item.

``make signoff SIGNOFF_ARGS=--record`` on eight threads then rebuilt the
layout of 2ba954f and ran the whole sign-off and every own check::

    SIGNOFF PASS tpmi_sel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=15158 ... power_mw=127.7 period_ns=0.67817 setup_slack_ns=0.012982
             hold_slack_ns=0.013228 timed_endpoints=82598 exceptions=14 excepted_endpoints=4236
             max_delays_ns=0.67817 multicycles=1
    slvt: 14044 of 92822 logic cells are SLVT (15.13%), limit 28%
    utilization: PASS utilization 65.6% (cells 15158 um2, macros 6742 um2, core 33393 um2)
    fanout: PASS, no lane or broadcast register drives more than 24 loads
    latency: broadcast register to score write, RTL 17, netlist 17 cycles, limit 18
    clocks: PASS, clk and cfg_clk within 20.0 ps at every corner

996f00e commits the figures to runs/signoff.csv.

===============================  ==============  ==============
 Figure                           runs/016        This run
===============================  ==============  ==============
 Synthesized cells                82,537          82,537
 Placed cells                     96,132          92,822
 Hold cells among them            6,718           2,994
 Clock tree buffers               about 1,530     about 1,930
 Cell area (um2)                  15,296.1        15,158.0
 Utilization, routed              66.0%           65.6%
 Setup slack at SS (ps)           +23.4           +13.0
 Hold slack at FF (ps)            +12.7           +13.2
 SLVT share                       11.18%          15.13%
 Power on the workload (mW)       125.9           127.7
 Clock network power (mW)         9.5             10.9
 Static IR drop, VDD / VSS        2.15 / 2.41%    2.16 / 2.41%
 Mutants caught, all / control    28/30, 19/20    28/30, 19/20
===============================  ==============  ==============

The placed cells are 2.3% under the target. The layout placed differently
from runs/016 from the first repair on, and its clock tree came out with
about 400 more buffers, which cost 1.4 mW of clock power. The setup margin
fell by 10 ps and the SLVT share rose by four points, both within their
limits. The hold and clock counts come from the routed DEF by instance name
(``hold*``, ``clkbuf*``), so they are approximate.

Not checked: a capture edge of a scan test, which no mode of the sign-off
times. doc/integration.rst (Scan) tells the integrator how to treat the
active bank in such patterns.
