Top on the signed-off partition: mask buffers and shift balance
===============================================================

Run ``top_gr_12``: ``make top-cts`` and ``make top-global-route`` with 8
threads from an empty build folder, flow of commit 465d012 (branch top16 on
commit 5f1e814), on the views of the partition of run ``port_route_6``
(``TOP_VIEWS=/var/cache/bmtx-p16/bmtx_port``), which signs off in run
``port_signoff_1``. The floorplan is that of run ``top_gr_11`` (H = 443.34
um, die box 886.68 by 443.34 um) and the placement that of run
``top_gr_9``, without fences. The changes against run ``top_gr_11``:

- Each byte enable of an end-offset macro reaches its eight mask pins
  through one BUFx6f placed beside them before repair, its net kept from
  repair (64 buffers).
- In shift the core tree is balanced 60 ps ahead of the port trees, and
  the fabric outputs join the shift-mode hold repair.

Cause
-----

In run ``top_gr_11`` the worst setup path (-189.7 ps at SS) ended at
``wmask_in[39]`` of port 5's end-offset macro. Repair had strung each byte
enable's eight pins, 0.096 um apart on the macro's edge, into a chain of
seven buffers, each driving one pin and the next buffer (270 ps at SS), and
the two-corner hold repair had added HB4 cells ahead of it. The mask pins
had 69 to 158 ps of hold slack at FF, so none of that delay was needed.

Shift hold missed by 43.4 ps at the fabric inputs. Shift budgets them from
the mean scan_clk arrival over every register, most of them in the
partitions, and the 5% early and late derates on about 1 ns of shared tree
take some 100 ps from their hold, against about 115 ps of input path at SS.

Result at the tree stage
------------------------

Sessions of one mode and corner on ``4_cts.odb``, placement parasitics
(est.):

.. list-table::
   :header-rows: 1

   * - figure
     - top_gr_11
     - top_gr_12
   * - setup, 400g SS, worst
     - -189.7 ps (port 5 mask pins)
     - -5.2 ps (fabric input of port 1; 3 endpoints)
   * - core_clk register paths, setup at SS
     - -189.7 ps
     - +185.1 ps
   * - PCS outputs, setup at SS, worst port
     - +96.5 ps
     - +112.2 ps (port 3)
   * - hold, 400g FF / SS
     - -1.3 / +2.5 ps
     - -10.2 / -19.8 ps (fabric inputs of ports 1 and 2)
   * - hold, shift SS
     - -43.4 ps
     - -52.6 ps (the same inputs)
   * - cells (fabric hold cells)
     - 43,527 (8,212)
     - 42,566 (7,278)

The mask buffers remove the setup miss. The fabric inputs got fewer hold
cells than before, and their hold got worse at every corner. The cause was
found in this run: each tree-stage script read the SDC before estimating
wires, and the SDC picks the reference register of a port budget by the
clock arrivals that it reads. The FF repair so counted from a register
other than the one at the mean: it reported +5.4 ps, and a session that
picks the register as sign-off does reads -10.2 ps. Run ``top_gr_13``
carries the fix.

Global route
------------

The stage's global route ended without overflow after 22 extra iterations,
27 minutes in all (29 iterations and 52 minutes in run ``top_gr_9``):

::

  M5   4961432   536767   10.82%   0 /  0 /  0
  M7   4636401   176908    3.82%   0 /  0 /  0
  Total  31534172  3500964  11.10%   0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 2101701 um

Sessions of one corner with global-route parasitics (400g, est.):

.. list-table::
   :header-rows: 1

   * - figure
     - slow (SS)
     - fast (FF)
   * - setup WNS
     - +19.7 ps
     - +190.6 ps
   * - hold, core_clk
     - -102.0 ps
     - -74.7 ps
   * - hold, PCS outputs of port 2
     - -35.8 ps
     - -23.1 ps
   * - hold, ring_clk
     - +41.6 ps
     - -29.8 ps (``ring_out[6]``)

Setup is met. The worst hold is a scan path between two fabric registers of
port 1 that the core tree clocks from different areas: at FF the launching
register is reached at 258.8 ps and the capturing one at 372.4 ps, a skew of
114 ps against the specification's 80 ps. The tree was balanced with
placement estimates of its wires, and on the same database core_clk's mean
arrival at SS reads 516.0 ps with global-route parasitics against 722.5 ps
with placement estimates (port_clk_1: 274.0 against 368.3 ps), so the areas
no longer meet. The
extracted routed layout decides whether this holds.

Not run
-------

Sign-off, the clock report and IR on this build. Detailed routing was
started on this database (see runs/README.rst for its state).
