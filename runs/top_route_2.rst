Top routed with the flow of top_gr_9
====================================

Run ``top_route_2``: ``make top-route`` then ``make top-final top-gds
top-final-image TOP_FINAL_SOURCE=5_2_route`` with 8 threads, on the global
route of run ``top_gr_9`` (flow of commit de9dbab, the final stage's source
option of commit 30758bd, RTL of commit c746cc5, partition views of run
``top_gr_4``). The top's ECO stage was not run: it held 35 GB in run
``top_eco_1`` and the machine has 47. All figures rest on the partition
abstract and the typical-only macro model, so they are estimates.

.. image:: top_route_2.png
   :width: 600

Detailed routing
----------------

The router ran to its limit of 64 iterations (48 reported, the rest
skipped) in 2 hours 45 minutes and peaked at 32.9 GB. It started from
13,083 violations and was at 2 from its seventh iteration on; the later
iterations did not remove them:

::

  [INFO DRT-0199]   Number of violations = 2.
  Total wire length = 2089167 um.
  Total number of vias = 455484.
  [INFO ANT-0002] Found 0 net violations.

Both are metal spacing on M4 between a PCS pin wire and the notch's
obstruction at the vertical notch edge (x 524.82 um, y 232.5 and 367.7 um),
the class of 57 such violations in run ``top_route_1``. No antenna
violation was found, so the antenna round did not run.

Timing of the final database
----------------------------

One corner a session in OpenROAD with the final stage's SPEF, 400g:

.. list-table::
   :header-rows: 1

   * - figure
     - slow (SS)
     - fast (FF)
   * - setup WNS / TNS
     - -267.6 ps / -27.38 ns
     - +2.3 ps / 0
   * - hold WNS
     - -12.6 ps
     - -34.4 ps (fabric inputs)
   * - PCS outputs, worst port (setup / hold)
     - -76.1 ps (port 3) / +12.1 ps (port 2)
     - +89.9 ps / +1.9 ps (port 2)

The setup misses at SS are on port 2's write bus, from its last write
stage in the corridor's cell band up the channel west of partition 2 to
its macros (-267.6 ps at ``g_port[2].u_fifo.g_payload[3]`` and at port 2's
write pointer), where global routing needed 29 extra iterations to clear
the channel's mouth and the router took longer ways; and on the bounded
read-pointer synchronizers of ports 2 to 5 (-78.6 ps at most). At
global route the same database read -42.6 ps. The SPEF reader reported
pins of the ``pcs_turn`` nets as not found, because the turn buffers and
their nets share the name ``pcs_turn`` with a number; those nets' wires
are not in these figures.

Sign-off on this database
-------------------------

``signoff run signoff/bmtx.toml --only
routing,antenna,parasitics,slack,clocks,electrical -j 8`` on the final
database and GDS, from the checkout of the run (the routing and clocks
groups had not reported when this record was written):

::

  FAIL  parasitics   0 of 3 items passed, 391 s
        fail SS: 1079 of 48275 loaded nets have no or partial parasitics (unrouted or open?): pcs_turn9181, ...
  FAIL  electrical   10 of 19 items passed, 392 s
        fail slew/400g/SS: 572 pins over; worst g_port[7].u_clkmux.u_tmux_a.u_mux/B2 8.248 ns (at most 0.32)
  FAIL  slack        40 of 54 items passed, 392 s
        fail setup/400g/SS: -0.2676 ns ... to g_port[2].u_fifo.g_payload[3].u_ram.u_macro/wdata_in[47]; 828 of 17594 endpoints miss
        fail output_setup/400g/SS: -0.076093 ns (at least 0), u_port3/pcs_data[264] to pcs_data_3[264]; 29 of 2912 endpoints miss
        fail hold/400g/FF: -0.034409 ns ... fab_data_3[3] to g_port[3].u_fab_in.data_stage[0][3]$_DFF_P_/D; 1197 of 17272 endpoints miss
        fail hold/shift/SS: -0.30963 ns ... scan_in[34] to g_port[0].u_fifo.u_write_gray_sync.g_bit[2].u_stage0/SI; 1157 of 17516 endpoints miss

- parasitics: the 1,079 nets of the PCS turn buffers have no parasitics in
  sign-off's extraction, the same name collision that the SPEF reader
  shows above.
- electrical: the scan_clk inputs of the clock test muxes of the far ports
  have no buffer (8.2 ns of slew at port 7); the flow's scan_clk branch
  balancing covers the functional clock pins only.
- slack: setup as above; hold at the fabric inputs at every corner (run
  ``top_hold_1``); shift-mode hold from the top's scan inputs into the
  FIFO synchronizers' scan inputs (-309.6 ps, 1,157 endpoints).

``make top-clock-report`` on the final database (one mode and corner a
session, extracted top wires): port_clk insertion at most 524.6 ps (200g
SS) and skew at most 67.4 ps, both met; core_clk skew 100.6 ps at SS
(limit 80) and 65.9 ps at FF; 822 of the 2,648 fabric registers lie more
than 30 ps from the core_clk mean at SS, the earliest 39.9 ps early.

Not done in this run
--------------------

The ECO stage, flat timing, the scan and rate-switch simulations on these
netlists, and sign-off's drc, lvs, ir, power, gatesim and logic checks.

Next
----

Fence port 1's and port 2's last write stages into the feet of their
channels (run ``top_gr_10``, not judged), give the turn buffers and their
nets distinct names, buffer scan_clk to every test mux, and shorten
core_clk's tree (run ``top_hold_1``).
