BIST start testbench
====================

The top's mutant draw stood at 25 of 30 after run 012, against 26. Its new
survivor 15 holds the BIST controller's ``wait_count != 4'd9`` at 0 in the
drain state, so the controller takes the partitions' idle flags in the first
cycles of the hold. The Interface specification (BIST) lets a port accept a
hit in the cycle after ``bist_hold`` reaches it, and takes a partition's
``bist_idle`` as drained only from the seventh cycle after the hold rises at
its pin. The mutant only shows when a hit enters an idle design in those
cycles, and the design's testbench, held for release 1.1, never starts a
BIST while a port still accepts hits.

A second testbench of the top, ``tests/hcl_bist_start_tb.sv``, now does. It
is written from the Interface specification and checks the design at its
ports with the reference model. It runs as an extra bench in the top's
sign-off configuration, and ``make bench-bist-start`` runs it in the
simulator.

The testbench
-------------

After the reset the design goes idle, and a first BIST start through
``BIST_CTRL`` measures the edge at which ``mx_ready`` falls. Every start
begins its ring frame at a falling ``ring_clk`` edge with the core clock at
the same phase, so the hold reaches the ports at the same edge each time. All
sixteen ports fall 204 core edges after the frame's first bit. Seven more
starts then offer hits for one edge only, swept from five edges before the
last edge at which the ports still accept to the first edge at which they
are closed (offsets -5 to +1). Other ports hold a hit through every BIST,
and clustered traffic with pairs across region borders follows each one and
is drained by the idle limit before the next start.

=============================  ==========================================================
Check                          Rule
=============================  ==========================================================
hit and merge records          every accepted hit leaves once, in order per region, with
                               the model's label, after all its merge records, and every
                               merge record is one that the model expects
output words                   two hit records, a hit and a fill record, or one merge
                               record, and ``ser_data`` holds while the serializer stalls
drain                          no record of a hit accepted before the hold is left when
                               the ports open, and no word leaves in the last 5,120
                               cycles before they open (the march's least length)
ports                          every ``mx_ready`` falls at one edge and opens at one edge
                               at least 5,120 cycles later, no port accepts in between,
                               and each falls at the edge of the first start
sweep                          offers up to offset 0 are accepted and at offset +1
                               refused, and some start covered each
registers                      after a snapshot, ``BIST_STATUS`` 0002, ``BIST_PARTS``
                               0000, ``BIST_CTRL`` 0000 and ``BIST_FAIL`` 0000 at stations
                               1 to 4, with every frame acknowledged
time limits                    the ports open after the reset and close after a start, the
                               BIST ends within 20,480 cycles, records drain within the
                               idle limit and 5,000 cycles, and a watchdog at 3 ms
=============================  ==========================================================

==============================  ========================  ===========  =============
Run                             Ports per start           Hit records  Merge records
==============================  ========================  ===========  =============
``+seed=1 +ports=1``            1                         508          22
``+seed=2 +ports=4 +stall=30``  4, with neighbor pairs,   523          27
                                and 30% stalls
==============================  ========================  ===========  =============

Each run simulates 489 us, in 2.7 s with Verilator as the sign-off builds it
on an idle machine, and draws the same hits in the simulator. The random
values are drawn outside argument lists, whose order of evaluation differs
between the two.

Unchanged design
----------------

::

    signoff run signoff/hcl_top.toml --only design,bench -j 4 --out build/signoff_bench

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 57 s

The design's twelve runs still pass. The bench group runs the design's bench
alone, so the extra bench's runs show only in the mutant check, which runs
every bench with no mutant first. There both runs passed, in 2.8 and 3.9 s
with other runs beside them on four cores. In the simulator::

    make bench-bist-start

    bist_start_1: passed
    bist_start_2: passed

Survivor 15
-----------

The mutant was applied to a copy of the RTL:

::

    --- rtl/hcl_bist_controller.sv
    +++ mutant_wait/rtl/hcl_bist_controller.sv
    @@ -108 +108 @@
    -          if (wait_count != 4'd9) begin
    +          if (1'b0) begin

Both runs fail on it, built with Verilator as the sign-off builds them. In
the simulator (``make bench-bist-start RTL_DIR=$COPY/rtl``) the first run
fails with the same lines, and the target stops there, so the second run was
not simulated on the copy::

    start at offset -4: ports 0800 offer
    mismatch at 163233.8 ns: 1 records from before the BIST had not left when the ports opened
      region 11: 1 hits left, next ece755 label 0
    ...
    start at offset 0: ports 0004 offer
    mismatch at 406833.8 ns: 1 records from before the BIST had not left when the ports opened
      region 2: 1 hits left, next d9b5b7 label 0
    BENCH FAIL bist start: 5 mismatches

Hits offered from four edges before the last open edge to the last open edge
itself are lost, and never leave the chip. The start at offset -5 passes,
presumably because that hit has lowered its partition's idle flag by the
time the controller first reads the flags, which was not traced in a
waveform. The hit at +1 is refused, as it should be. With the mutant the
ports stay closed for 5,133 cycles at every start, against 5,142 to 5,154,
since the controller no longer waits before it reads the flags. The run with
four ports loses four to six records a start, merge records among them.

Checks seen to fail
-------------------

A scratch copy of the testbench, not committed, takes ``+break=N`` and puts
one wrong expectation or one wrong step into the check N. Every check failed
on its fault, in the run with four ports, and passed without one:

=======================================  ==========================================================================
Fault                                    First line
=======================================  ==========================================================================
region 3's hits not expected             hit record 35c7e5b0 (region 3 hit 5c7e5b label 0) with no hit
                                         outstanding in its region
label expected one higher                hit record 45ab4f70 (region 4 hit 5ab4f7 label 0), expected hit 5ab4f7
                                         label 1
one merge more expected per hit          hit record ef889a60 (region 14 hit f889a6 label 0) left ahead of 1 of its
                                         merge records
merges expected with bit 0 inverted      unexpected merge 00000001efffba60 (region 14 target 15 ts 422 label 0
                                         before 0001 after 0000)
merge kind taken as 2                    first slot efffba60 is neither a hit record nor a merge record
fill record with bit 0 set               second slot 00ffe000 is neither a hit record nor a fill record
a record that never came, before a       1 records from before the BIST had not left when the ports opened
start
quiet time 200 cycles longer             output word 5137 cycles before the ports opened, while the march ran
march 200 cycles longer                  ports opened 5142 cycles after they closed, too soon for the march
one port's fall a cycle late             mx_ready fell at edges 204 to 205 after the BIST start, not at one edge
one port's rise a cycle early            ports 0200 opened before the others after the BIST
port 2's fall not seen                   port 2 still open 667 cycles after the BIST start
valid taken as a handshake               port 1 accepted a hit 64 cycles after it closed for the BIST
ack expected 0                           ring frame 108c0002 came back as 108c0003
pending bit expected 1                   snapshot of station 0 still pending
``BIST_STATUS`` expected 0006            BIST_STATUS after the BIST reads 0002, expected 0002
``BIST_PARTS`` expected 8000             BIST_PARTS after the BIST reads 0000, expected 0000
``BIST_CTRL`` expected 0001              BIST_CTRL after the BIST reads 0000, expected 0000
``BIST_FAIL`` of station 2 expected      BIST_FAIL of station 2 after the BIST reads 0000, expected 0000
0004
BIST limit 1,000 cycles                  ports still closed 1267 cycles after the BIST start
port 5's fall expected a cycle later     port 5 closed 204 edges after the write began, 204 at the first start
offers one edge later                    port 5 refused a hit 1 edges before the hold closed it
offers one edge earlier                  port 3 accepted a hit 1 edges after its last open edge
sweep ending at offset -1                no port accepted a hit in the cycle after the hold reached it, and no
                                         port was offered a hit at the edge after the hold closed it
a record that never came, after a start  1 records still outstanding after 5512 cycles
held word expected inverted              word a9a745908fa76590 changed to a9a745908fa76590 (valid 1) while the
                                         serializer held it
an offer for an edge already past        offer of port 0 for edge 8283 came too late
ports given 2 cycles after the reset     ports did not open after the reset (mx_ready 0000)
ring phase expected 1 ps later           no ring_clk edge at the phase of the first start
watchdog at 100 us                       BENCH FAIL bist start: watchdog at 100000.0 ns
=======================================  ==========================================================================

The register lines print the value the check was given, so the faulty
expectation shows only in the fault's column. A check that a port closes
again after it opened was dropped, since every port opens at the same edge
and the check on ports that open early already covers it.

Mutants
-------

``signoff run signoff/hcl_top.toml --only design,bench,mutants -j 4 --out
build/signoff_mutants`` took 19 minutes::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 76 s
    FAIL  mutants      2 of 3 items passed, 1128 s
            fail pending/*: nothing fails under the pending row hcl_top:mutants: remove the row
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
            note: control: 75.0% by the design's own bench alone, which is what binds at a release
    all pass 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)
    control pass 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

In ``mutants.csv``::

    15,all,caught,"hcl_bist_start_tb.seed=1,ports=1","rtl/hcl_bist_controller.sv:109: 'wait_count != 4'd9' stuck at 0 as the condition of 'wait_count <= wait_count + 4'd1;', in the logic of u_bist.bist_mode"

The sign-off's mutant 15 is not quite the copy above. It holds the
condition at 0 only in the logic of ``bist_mode``, so the controller can
raise ``bist_mode`` at the first idle flags it reads while its state still
waits. With no hit in flight the first two starts pass with the same port
times as the unchanged design, and at offset -4 the BIST never ends. This
fits a hit held in its ring when ``bist_mode`` rises, in a partition that
then never reports idle, which was not traced in a waveform::

    start at offset -4: ports 0800 offer
    mismatch at 278812.5 ns: ports still closed 20747 cycles after the BIST start
    BENCH FAIL bist start: 1 mismatches

====================================  ==================  ==================
Top                                   Run 012             Run 013
====================================  ==================  ==================
Mutants, with the extra bench         25 of 30, 15 of 20  26 of 30, 15 of 20
Mutants counted at a release          25 of 30, 15 of 20  25 of 30, 15 of 20
====================================  ==================  ==================

The first figure of each pair counts the draw over all modules and the second
the draw in control logic, against bars of 26 and 14. Survivor 15 is now
caught by the run with one port. The other survivors over all modules are 2,
12, 14 and 29 (``SEU_COUNT``), the four that run 005 explains, and those in
control logic are 91, 92, 96, 101 and 109. The mutant check fails only on the
rule that a pending row under which nothing fails must be removed, so the row
``hcl_top:mutants`` was taken out. A run at commit cc2fa11, before the
testbench ended its run at a BIST that never ends, gave the same figures and
the same survivors.

Not run
-------

An extra bench does not count at a release, which counts the design's bench
alone, so the top stays at 25 of 30 there until the design's bench may change
after release 1.1. The coverage and gate-level checks were not run, so the
lines that the testbench adds to the top's coverage were not measured, and
it was not simulated on a netlist. The sign-off's bench group does not run
an extra bench, so the new runs are timed only in the mutant check and in
the builds above. Its design check applies the bench rules (no reach inside
``dut``, no DPI, no file writes, no parameter override) to the design's
bench alone. The new testbench was searched for the same patterns by hand,
and none was found.
