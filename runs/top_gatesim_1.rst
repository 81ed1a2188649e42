Rate switch on the gate-level netlists
======================================

Run ``top_gatesim_1``: ``make top-rate-switch-sim`` (4 threads) at commit
d87ea13, on the routed partition netlist of ``port_cts_3`` (44,745 cells)
bound to the eight partition instances of a placed top netlist (40,144
cells, no scan chains or clock trees at the top yet). The run was repeated
on a later placed top netlist of the same top RTL (32,423 cells). Neither
top netlist is routed, so this run does not meet the exit criterion on
the routed netlist.

The testbench is the one of the RTL runs, unchanged, with its
``+test=rateswitch +seed=3`` run and ``+period_ns=0.8`` taken from the
design file. The netlists replace the RTL files. Every check of the bench
is made at the pins of ``bmtx``, so all of them run on the netlist: 64
switches per port within 50,000 core_clk cycles, every pcs_clk high and low
phase at least 400 ps, the period at each rate, and every frame's bytes,
FCS, gap and count.

Method
------

The simulation is zero-delay and two-state in Verilator 5.046, and reads
no SDF. Cell functions come from the slow ASAP7 Liberty of all three Vt
flavours, written as Verilog by Yosys in the way the scan shift simulation
writes them. The platform's Verilog models were not used, because they
cover RVT alone and build their flip-flops and latches from UDP tables,
which Verilator does not read. Liberty gives the clock gates no function,
so every ICG size takes the latch model of ``sim/ICGx1_ASAP7_75t_R.v``
(transparent while CLK is low, GCLK = CLK and the latch). The FIFO macros
use ``sim/fakeregfile_64x64.v``. Fillers, decaps and tap cells become empty
modules, and a used cell with pins and no model fails the target.

Before the build, the target checks that the top netlist has exactly the
instances ``u_port0`` to ``u_port7`` of ``bmtx_port`` and defines no
``bmtx_port`` of its own, and that the ports of both netlists match the RTL
in name, direction and width. A missing netlist, a failed check, a failed
build, a run past its time limit (5,400 s to build, 1,800 s to run) or any
bench failure fails the target.

Results
-------

.. list-table::
   :header-rows: 1

   * - top netlist
     - start
     - build (s)
     - run (s)
     - result
   * - placed, 40,144 cells
     - zero
     - 821
     - 14
     - pass, 512 switches in 35,737 core cycles, 91 first starts timed exactly
   * - placed, 40,144 cells
     - ones
     - (same build)
     - 14
     - pass, 512 switches in 35,722 core cycles, 96 exactly
   * - placed, 40,144 cells
     - random, seed 2
     - (same build)
     - 18
     - pass, 512 switches in 35,722 core cycles, 90 exactly
   * - placed, 40,144 cells
     - random, seed 3
     - (same build)
     - 18
     - pass, 512 switches in 35,747 core cycles, 81 exactly
   * - placed, 32,423 cells
     - zero
     - 658
     - 12
     - pass, 512 switches in 35,737 core cycles, 91 exactly

The RTL bench built from the same commit gave 512 switches in 35,722 core
cycles with 96 exact first starts. The netlist's flip-flops have QN
outputs, so a start of all ones in the netlist is the start of all zeros
in the RTL, and it gives the same figures. The build needs about 6 GB of
memory.

Verilator's DFG optimization took 630 of the 798 s of conversion on these
netlists, and the default C++ optimization took 758 s to compile. With
``-fno-dfg`` and ``-O1`` the build took 612 s (212 s conversion, 378 s
compile) on an idle machine and the run 10.5 s with the same result, so the
target uses them.

Failing inputs
--------------

Each of these failed the target:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - no top netlist at the default path
     - ``top-rate-switch-sim: FAIL, no netlist .../bmtx/6_final.v`` before any build
   * - partition netlist with the output buffer of ``pcs_data[100]`` replaced by a tie-low cell
     - ``port 1: frame 3 ... byte 44 expected 7b seen 6b`` at 252.9 ns, FAIL
   * - partition netlist with one pin of that buffer misnamed
     - Verilator error PINNOTFOUND, build FAIL after 13 s
   * - run limit of 3 s
     - simulation exit 124, FAIL

Not checked
-----------

Cell and wire delays, setup and hold, clock insertion and skew are not
simulated, so the 400 ps phase check sees ideal edges and says nothing of
how the pulses narrow through the mux and the tree. Each clock crossing
resolves in one way, with no metastability, and unknown values do not
propagate. Scan mode and scan shift are not exercised (scan inputs are
held at 0). Only the rate-switch run was made, with one bench seed.

The partition's latency assertion (the first byte of a frame in the PCS
register at most 8 port cycles after its payload read) was not run,
because synthesis removes it with the counters that feed it.
