Testbench probes
================

The testbench checks the design at its ports. In the sign-off's runs it may
not reach inside the design, because the mutant and netlist runs flatten it,
so probes that do (stuck SRAM cells, preloaded counters and the border merge
latency) are built only with ``HCL_PROBES``, in the simulator's own RTL runs
``make bench-rtl`` and ``make check-probes``. This record shows checks of the
testbench and of the reference model failing once on a bad copy of the
design or the model, and gives the mutant figures with the new tests. Every
bad copy was made outside the repository (below as ``$COPIES``), from the
RTL of commit 158374b, and each run passes on the unchanged sources.

Ring output during a ring reset
-------------------------------

``ring_out`` must be low while the ring reset is asserted (Interface
specification, Resets). The testbench checks it at every falling edge of
``ring_clk`` during a ring reset, right after a reset asserted in mid-frame,
and after every rising edge while that reset is held. None of these checks
had failed before. In the bad copy the output flop of every ring station is
left off the ring reset, so the stations keep shifting the frame in flight
while their frame logic is held:

::

    --- rtl/hcl_ring_station.sv
    +++ rtl_ring_out/hcl_ring_station.sv
    @@ -105,12 +105,8 @@
    -  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    -    if (!ring_rst_n) begin
    -      ring_out <= 1'b0;
    -    end else begin
    -      ring_out <= out_bit;
    -    end
    +  always_ff @(posedge ring_clk) begin
    +    ring_out <= out_bit;
       end

::

    make bench-rtl RTL_DIR=$COPIES/rtl_ring_out BENCH_PLUSARGS="+test=resets +seed=3"

    mismatch at 101563.1 ns: first frame after the ring reset returned ack 0 data 0000
    mismatch at 288941.1 ns: ring_out high right after the ring reset was asserted
    mismatch at 288963.1 ns: ring_out high during the ring reset
    mismatch at 288989.1 ns: ring_out high after a ring_clk edge during the ring reset
    BENCH FAIL resets: 13 mismatches

All three checks fired. The first mismatch is the same fault seen from the
host: a station whose frame logic was still held passed the first frame after
the reset on without taking it.

Reference model self-check
--------------------------

``tb/hcl_model_tb.sv`` checks the reference model alone against hand-worked
cases. ``make check-model`` runs it and fails unless its last verdict is
``BENCH PASS``, and CI runs it in the layout lane. The bad copy lets an own
window entry match when it is exactly ``W`` crossings old:

::

    --- tb/hcl_model_pkg.sv
    +++ model_bad/hcl_model_pkg.sv
    @@ -223,7 +223,7 @@
    -            if (!entry_valid[region][slot] || age_of(ts, hit_ts(entry_hit[region][slot])) >= window_crossings)
    +            if (!entry_valid[region][slot] || age_of(ts, hit_ts(entry_hit[region][slot])) > window_crossings)

The self-check as it stood passed this copy, because none of its cases has a
touching entry exactly ``W`` back. It now has the case that the testbench's
directed test runs on the design (a label reused after ``W`` crossings, no
match ``W`` back, a match ``W - 1`` back), and the copy fails:

::

    make check-model MODEL_PKG=$COPIES/model_bad/hcl_model_pkg.sv

    model check age W: region 13 label 0, expected 1
    model check age W - 1: region 13 label 0, expected 1
    BENCH FAIL model checks: 2 errors
    model: FAIL (exit 0)
    make: *** [tools/sim.mk:48: check-model] Error 1

Border merge latency
--------------------

A border merge record must reach the event builder's merge input six cycles
after the handshake of the hit that caused it (Interface specification,
Pipeline and latency; stage 6 of the data flow in the design specification).
Until now only an assertion inside the border compare checked it, and only
up to the compare's own output. The testbench now takes the event builder's
``queue_push`` at every falling clock edge and requires each write into a
border queue to come exactly six edges after the handshake of a hit whose
model result holds a merge to that queue, so an early, late, missing or
extra record fails. It runs in the probe builds only.

The bad copy registers the compare's outputs once more in the top, so every
border record reaches its queue one cycle late while it leaves the compare
on time:

::

    --- rtl/hcl_top.sv
    +++ rtl_border_latency/hcl_top.sv
    @@ -280,6 +280,21 @@
    +  logic [5:0]       compare_push;
    +  logic [5:0][42:0] compare_record;
    +
    +  always_ff @(posedge clk or negedge core_rst_n) begin
    +    if (!core_rst_n) begin
    +      queue_push <= '0;
    +    end else begin
    +      queue_push <= compare_push;
    +    end
    +  end
    +
    +  always_ff @(posedge clk) begin
    +    queue_record <= compare_record;
    +  end
    +
    @@ -297,11 +312,11 @@
    -      .west_record_valid(queue_push[2*border]),
    -      .west_record      (queue_record[2*border]),
    +      .west_record_valid(compare_push[2*border]),
    +      .west_record      (compare_record[2*border]),
    ...
    -      .east_record_valid(queue_push[2*border+1]),
    -      .east_record      (queue_record[2*border+1]),
    +      .east_record_valid(compare_push[2*border+1]),
    +      .east_record      (compare_record[2*border+1]),

::

    make bench-rtl RTL_DIR=$COPIES/rtl_border_latency BENCH_PLUSARGS=+test=directed

    mismatch at 6315.0 ns: border merge reached the event builder in queue 3 7 cycles after its handshake
    mismatch at 13050.0 ns: border merge reached the event builder in queue 1 7 cycles after its handshake
    BENCH FAIL directed: 30 mismatches

All 30 border merges of the directed test were late, and nothing else
failed: the records still left the chip in order and with the right
contents, and the design's assertion did not fire. On the unchanged design
the probe runs time 30 border merges in the directed test, 340 in the BIST
test and 152 in the configuration test, all at six cycles.

Mutants
-------

The sign-off's mutant check ran on both levels with the bench group
(``--only lock,design,bench,coverage,mutants``), with the bench of commit
adba803; the figures before come from the top's run before these changes and
from run 004 for the partition. The sign-off builds its benches without the
probes, so its figures do not move:

=========  ======================  ======================  ==========
Level      Before                  After                   Bars
=========  ======================  ======================  ==========
hcl_top    25 of 30, 16 of 20      25 of 30, 16 of 20      26, 14
hcl_part   26 of 30, 17 of 20      26 of 30, 17 of 20      26, 14
=========  ======================  ======================  ==========

The first figure of each pair counts the draw over all modules, the second
the draw in control logic. The partition passes, and the top's draw over all
modules stays open. Its five survivors:

=======  =================================================  ==================================================
Mutant   Change                                             Test, or why no port can see it
=======  =================================================  ==================================================
2        ``newest`` of the window of u_part3 region 2       No output changes. ``newest`` only decides a jump,
         left off the core reset                            and after a reset a jump has nothing to clear: every
                                                            window entry, label and ring group is already
                                                            invalid, and the first hit rewrites ``newest``.
12       bit 5 of the valid bits that a BIST clear writes   No output changes. The partition's ``edge_e_clear``
         kept set, in the west copy of border 1             follows every ``bist_clear`` two cycles later and
                                                            clears the entry again, and the ports are still
                                                            closed then, so no edge hit reaches either copy.
14       the border compare term of the BIST's top idle     No output changes. A border record is in the
         stuck at 1                                         compare only in the two cycles after its hit's
                                                            stage 3, while the hit is in its ring or on the
                                                            lanes, so every partition reports idle only after
                                                            the record has reached its queue, which the queue
                                                            term covers.
24       ``start`` of u_part3's BIST compare held           Failure bits are cleared in every cycle of the BIST,
         through the whole hold                             which shows only with a faulty SRAM. The probe runs
                                                            give ring SRAM 3 of u_part3 a stuck cell and read
                                                            bit 15 of ``BIST_PARTS``.
26       ``SEU_COUNT`` of u_part1 saturating at 0xefff      The probe runs preload the counters below 0xefff and
                                                            below 0xffff. Through the ports alone the count
                                                            needs 61,440 corrupting writes, 1.8 million ring
                                                            cycles.
=======  =================================================  ==================================================

Each of mutants 24 and 26, and the partition's survivor 10 (a failure bit
that is never set), was applied to a copy of the RTL, and the probe runs
failed on it:

::

    make bench-rtl RTL_DIR=$COPIES/rtl_bist_start BENCH_PLUSARGS="+test=bist +seed=5"
    mismatch at 175013.1 ns: BIST_PARTS after a BIST with stuck cells at station 0 address 09 reads 0000, expected 8421

    make bench-rtl RTL_DIR=$COPIES/rtl_seu_saturation BENCH_PLUSARGS="+test=config +seed=4"
    mismatch at 376763.1 ns: SEU_COUNT counted past 0xefff at station 1 address 04 reads efff, expected f01f

    make bench-rtl RTL_DIR=$COPIES/rtl_fail_set BENCH_PLUSARGS="+test=bist +seed=5"
    mismatch at 175013.1 ns: BIST_PARTS after a BIST with stuck cells at station 0 address 09 reads 0000, expected 8421

The sign-off's bench could not take these tests. A first version bound the
probes into the kit's clock gate and SRAM models, which the design check
refused:

::

    fail bench/inside: 2 places where the bench reaches inside the design: tb/hcl_tb.sv:156 bind sg13g2_slgcp_1, tb/hcl_tb.sv:157 bind SRAM_2P_behavioral_bm_bist

A hierarchical preload would not build in the mutant runs either, which
simulate the top as one flattened module. Saturating ``SEU_COUNT`` through
the ports, with the core clock held and the ring clock at 1 ns, made the
configuration test take 34 s instead of 4 s in the sign-off's bench, against
40 s for all twelve runs together, so that run was dropped. The top's
mutant row in the pending list gave this cause until the SRAM model below.

Faulty SRAM in the sign-off's runs
----------------------------------

The top's configuration gives the SRAM macro a model of the project's own,
``tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv``. It instantiates the kit's
functional core (``SRAM_2P_behavioral_bm_bist``, listed in the macro's model
by its path in the PDK) as the kit's wrapper does, and ORs a mask into the
read data of both ports. The mask is zero unless a plusarg sets it, so every
other run sees the kit's behaviour. The sign-off uses the model in all of
the top's simulations, and also for the partitions' ring SRAMs, because the
top simulates the partitions as RTL. The partition's own configuration keeps
the kit's model.

=========================  ====================================================
Plusarg                    Effect
=========================  ====================================================
``+sram_fault=TEXT``       a stuck bit in every SRAM whose instance path
                           contains ``TEXT``
``+sram_fault_bit=N``      read data bit ``N`` is held at one (default 0)
``+sram_fault_from_ns=N``  the bit is held from ``N`` ns on (default 0)
=========================  ====================================================

Mutant 24 holds ``start`` of the BIST compare in u_part3, so the run faults
ring SRAM 3 of u_part3 (bit 13). The testbench's test ``bist_fault`` runs
one BIST after power-up with no traffic, and requires ``BIST_STATUS`` 0006,
``BIST_PARTS`` 8000, and ``BIST_FAIL`` 0008 at station 4 and 0000 at the
other partitions. It reads the SRAM's name from the same plusarg and fails
on one that is neither a ring SRAM (``u_partP.g_region[R]``) nor a FIFO SRAM
(``u_output_fifo.g_sram[H]``). The design's bench already had the twelve
runs that the sign-off allows, so this run was first added as an extra
bench in the top's configuration. It took 0.6 s, and all thirteen runs 27 s
together. The design's bench now carries it (next section).

A copy of the RTL with mutant 24 applied, built with Verilator from the
sign-off's sources and models, fails the run:

::

    --- rtl/hcl_bist_compare.sv
    +++ rtl_bist_start/hcl_bist_compare.sv
    -  assign start = bist_hold && !hold_seen;
    +  assign start = bist_hold;

::

    bench +test=bist_fault +sram_fault=u_part3.g_region[3] +sram_fault_bit=13 +period_ns=7.5

    sram fault: read data bit 13 stuck at one in hcl_tb.dut.u_part3.g_region[3].u_region.u_ring.u_sram.u_macro
    mismatch at 55463.1 ns: BIST_STATUS with u_part3.g_region[3] faulty at station 0 address 08 reads 0002, expected 0006
    mismatch at 57313.1 ns: BIST_PARTS with u_part3.g_region[3] faulty at station 0 address 09 reads 0000, expected 8000
    mismatch at 64713.1 ns: BIST_FAIL with u_part3.g_region[3] faulty at station 4 address 10 reads 0000, expected 0008
    BENCH FAIL bist_fault: 3 mismatches

The unchanged design passes. In the sign-off's mutant check
(``--only lock,design,bench,coverage,mutants``) the same run catches mutant
24 with the same three mismatches, and the top's draw over all modules now
passes:

=========  ======================  ======================  ==========
Level      Before                  After                   Bars
=========  ======================  ======================  ==========
hcl_top    25 of 30, 16 of 20      26 of 30, 16 of 20      26, 14
=========  ======================  ======================  ==========

The gate-level check (``--only gatesim``) simulated both netlists with the
model and passed all 24 runs. It runs the design's bench alone, so the
extra bench's faulty SRAM run was not simulated on a netlist.

A release counts only the design's own bench, which gave the top 25 of 30
(83.3%) with the run as an extra bench. Survivor 26 (``SEU_COUNT``
saturating) is still caught only by the probe runs.

Faulty SRAM in the design's bench
---------------------------------

To count at a release, the faulty-SRAM BIST had to join one of the twelve
runs of the design's bench. It now ends the ``bist`` run. The model holds
its bit only from ``+sram_fault_from_ns`` on, and the ``bist`` test, when
``+sram_fault`` is given, first runs all of its clean BISTs and traffic as
before, then waits until that time and runs the faulty BIST with the
register checks of ``bist_fault``. The test fails if its clean part ends
after the fault has taken effect. Both tests start and wait for a BIST
through the same tasks, and ``bist_fault`` still runs alone with the fault
from time 0. The design's bench entry is now::

    +test=bist +seed=5 +sram_fault=u_part3.g_region[3] +sram_fault_bit=13 +sram_fault_from_ns=230000

The clean part ends at 216,960 ns in the RTL and on both netlists, so the
fault takes effect 13 us (about 1,700 clock cycles) after it. The extra
bench is gone from the top's configuration.

Each check was seen to fail once, with the bench built by Verilator from
the sign-off's sources and models. A fault that takes effect before the
clean part has ended (216,000 ns) fails on the time check alone:

::

    bench +test=bist +seed=5 +sram_fault=u_part3.g_region[3] +sram_fault_bit=13 +sram_fault_from_ns=216000 +period_ns=7.5

    sram fault: read data bit 13 stuck at one in hcl_tb.dut.u_part3.g_region[3].u_region.u_ring.u_sram.u_macro from 216000 ns
    clean part of the BIST test ended at 216960.0 ns
    mismatch at 216960.0 ns: clean part of the BIST test ran past +sram_fault_from_ns=216000
    BENCH FAIL bist: 1 mismatches

At 200,000 ns the stuck bit also corrupts the last hits of region 15
(125 mismatches). A copy of the model whose mask stays zero (it still
prints its message) fails the faulty BIST's three register checks, and so
does the copy of the RTL with mutant 24, which passes the ``bist`` run
without the fault:

::

    bench +test=bist +seed=5 +sram_fault=u_part3.g_region[3] +sram_fault_bit=13 +sram_fault_from_ns=230000 +period_ns=7.5

    mismatch at 284813.1 ns: BIST_STATUS with u_part3.g_region[3] faulty at station 0 address 08 reads 0002, expected 0006
    mismatch at 286663.1 ns: BIST_PARTS with u_part3.g_region[3] faulty at station 0 address 09 reads 0000, expected 8000
    mismatch at 294063.1 ns: BIST_FAIL with u_part3.g_region[3] faulty at station 4 address 10 reads 0000, expected 0008
    BENCH FAIL bist: 3 mismatches

The sign-off's runs with the unchanged design:

===================================  ==================  ==================
Top                                  Before              After
===================================  ==================  ==================
Mutants counted at a release         25 of 30, 16 of 20  26 of 30, 16 of 20
``bist`` run, simulated and elapsed  217 us, 1.96 s      294 us, 2.35 s
All twelve runs, elapsed             24.1 s              24.5 s
===================================  ==================  ==================

The twelve runs take 29.6 s when the coverage check runs beside them,
against the 40 s allowed. Mutant 24 is caught by the ``bist`` run with the
three mismatches above, and the survivors are 2, 12, 14 and 26. The runs
cover 99.8% of the lines and 99.5% of the branches. The gate-level check
passes all 24 runs, and on both netlists the model reports the fault in
``hcl_tb.dut.u_u_part3.g_region[3].u_region.u_ring.u_sram.u_macro`` from
230,000 ns. The partition's bench, which shares the testbench and keeps the
kit's model, passes its twelve runs unchanged.

The release count could not be read from a release run itself, because the
sign-off refuses ``--release`` together with ``--only``. With no extra bench
left, the mutant check counts the same runs as a release does.
