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

Not done in this run
--------------------

The ECO stage, flat timing, the scan and rate-switch simulations on these
netlists, and a full sign-off run. Sign-off's checks run on this database
are given in ``top_route_2`` of the runs table with what they found.

Next
----

Fence port 1's and port 2's last write stages into the feet of their
channels (run ``top_gr_10``, not judged), give the turn buffers and their
nets distinct names, and shorten core_clk's tree (run ``top_hold_1``).
