Partition with the end-offset word reads
========================================

Run ``port_gr_5``: ``make port-global-route`` with 4 threads from an empty
build folder, RTL of commit 0a324c8 (the end-offset macro read a word a
cycle into a skid buffer of four words) and the partition flow of commit
d81cf4d (``rate_sel`` at the east end of the PCS edge). The read pointer fix
of commit df8fc59 came after this run and is not in it.

.. list-table::
   :header-rows: 1

   * - figure
     - port_route_4 (RTL c746cc5)
     - port_gr_5
   * - cells synthesized
     - 40,825
     - 42,283
   * - flops
     - 5,898
     - 6,080
   * - die (um)
     - 106.87 x 106.92
     - 108.54 x 108.54 (11,781 um2, goal 12,000)
   * - utilization at floorplan
     - 51.9%
     - 51.9%
   * - setup after the tree (ps)
     - -49.0
     - -7.8
   * - setup at global route (ps), TNS (ns)
     - -46.3, -3.47
     - -27.5, -0.77
   * - hold at global route (ps)
     - +12.0
     - +12.0
   * - global route overflow
     - 0
     - 0

The skid buffer adds 182 flops and the synthesized cell area grows by 3.2%,
so the floorplan's side grows by 1.7 um at the same utilization. The
``end_rdata`` pins now load only the skid buffer, and the worst setup path
at global route is not on the new read logic. Detailed routing was not run:
the top's detailed route held about 30 GB of the machine's 47, and the
partition's router had peaked at 16 GB in run ``port_route_4``.
