Partition mutants
=================

The partition's whole run of run 010 passed its mutant bars with 26 of 30
mutants caught in the draw over all modules and 17 of 20 in control logic,
but its survivors had no test and no written reason. The partition is tested
where it stands, by the top's testbench with the mutant inside
``hcl_tb.dut.u_part0`` to ``u_part3``, so a survivor either changes nothing
that a port of the top can show or needs a test of the top. Each survivor was
read in the RTL of commit 158374b. The one that a test of the top can reach
is now caught by a new run, and the others are explained below.

Survivors of run 010, from ``mutants/mutants.csv`` of the sign-off run::

    5,all,survived,,"rtl/hcl_part_output.sv:88: clear stuck at 0 as the condition of 'end else if (clear) begin', in the logic of u_output.rec_merge"
    6,all,survived,,"rtl/hcl_region.sv:459: bit 0 of a constant inverted in 'end else if (clear) begin', in the logic of g_region[3].u_region.idle_stage0"
    10,all,survived,,"rtl/hcl_bist_compare.sv:24: the value after 'bist_fail[region] <= 1'b1;' stuck at 0 in 'bist_fail[region] <= 1'b0;', in the logic of u_bist_compare.bist_fail"
    23,all,survived,,"rtl/hcl_decode.sv:25: g_region[0].u_region.u_decode.last_pixel[3] stuck at 1 (Yosys's $add, pin Y, bit 3 of 10)"
    90,control,survived,,"rtl/hcl_region.sv:274: g_region[2].u_region.window_update stuck at 1 as the condition of 'if (window_update) begin', in the logic of g_region[2].u_region.result_before"
    104,control,survived,,"rtl/hcl_region.sv:274: g_region[0].u_region.window_update stuck at 1 as the condition of 'if (window_update) begin', in the logic of g_region[0].u_region.result_hit"
    107,control,survived,,rtl/hcl_part.sv:94: clear is never reset

The sign-off's proof of each survivor ended without an answer within its
time, so none of them was replaced as equivalent.

Faulty ring SRAM in the partition's runs
----------------------------------------

Mutant 10 forces bit 2 of ``bist_fail`` in the BIST compare to zero in every
cycle, so a failure of ring SRAM 2 is never reported. The design's bench
runs every BIST on good SRAMs, which is also why lines 25 and 26 of
``hcl_bist_compare.sv`` were the only lines that the partition's coverage
missed. The top catches its own mutant 24 with a stuck bit in ring SRAM 3 of
``u_part3`` at the end of its ``bist`` run (run 005). The partition's
configuration gave the SRAM macro the kit's model, which has no fault.

The partition's configuration now simulates the SRAM macro with the
project's own model, as the top's does. Its mask is zero unless
``+sram_fault`` is given, so the twelve runs of the design's bench see the
kit's behaviour as before. The design's bench already holds twelve runs, so
the faulty run is an extra bench of the same testbench and RTL, with the
top's plusargs moved to ring SRAM 2 of ``u_part0``::

    +test=bist +seed=5 +sram_fault=u_part0.g_region[2] +sram_fault_bit=13 +sram_fault_from_ns=230000

The clean part of the test ends at 216,960 ns as in the top's run, and the
faulty BIST then must report exactly that SRAM. With mutant 10 the run fails
on the three register checks:

::

    sram fault: read data bit 13 stuck at one in hcl_tb.dut.u_part0.g_region[2].u_region.u_ring.u_sram.u_macro from 230000 ns
    mismatch at 284813.1 ns: BIST_STATUS with u_part0.g_region[2] faulty at station 0 address 08 reads 0002, expected 0006
    mismatch at 286663.1 ns: BIST_PARTS with u_part0.g_region[2] faulty at station 0 address 09 reads 0000, expected 0004
    mismatch at 288513.1 ns: BIST_FAIL with u_part0.g_region[2] faulty at station 1 address 10 reads 0000, expected 0004
    BENCH FAIL bist: 3 mismatches

``signoff run signoff/hcl_part.toml --only bench,mutants -j 3`` then ran
on the same checkout and took 12 minutes (bench 228 s, mutants 723 s). The
design's twelve runs passed with the project's SRAM model, and the draw did
not change. Mutant 10 is now caught by the faulty run with the three
mismatches above, every other mutant keeps its verdict, and mutant 12 is
now first caught by the ``bist`` run instead of ``random`` seed 12. The
sign-off's lines::

    PASS  mutants      2 of 2 items passed, 723 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
    all pass 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    control pass 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

==================================  ==================  ==================
Partition                           Run 010             Run 011
==================================  ==================  ==================
Mutants, with the extra bench       26 of 30, 17 of 20  27 of 30, 17 of 20
Mutants counted at a release        26 of 30, 17 of 20  26 of 30, 17 of 20
RTL simulation of all runs          24.0 s              26.5 s
==================================  ==================  ==================

The first figure of each pair counts the draw over all modules and the
second the draw in control logic, against bars of 26 and 14.

Survivors
---------

Times below are counted in core clock cycles, with cycle C the one in which
the top's BIST controller drives ``bist_clear``. It does so for exactly one
cycle, in state ``STATE_CLEAR`` at the end of every BIST, and the partition
registers it as ``clear`` in cycle C + 1. The ports open again in cycle
C + 3, because ``ready_next`` reads ``clear`` and the registered
``bist_hold``, so the first hit after a BIST reaches a window in cycle
C + 5 and an edge stream in cycle C + 7.

======  ======================================  ========================================================  ===============
Mutant  Change                                  Reason, or test                                           Status
======  ======================================  ========================================================  ===============
5       ``rec_merge`` of the record lanes kept  The top reads ``rec_merge`` only for a partition whose    no port of the
        through a BIST clear                    ``rec_valid[0]`` is set (``hcl_event_builder.sv``, lines  top sees it
                                                65 to 80 and 110). The mutant changes it only while
                                                ``rec_valid`` is 00, from the clear to the next load,
                                                which writes ``rec_merge`` in all three of its branches
                                                (``hcl_part_output.sv``, lines 93 to 108). The lanes
                                                are empty at a BIST clear anyway, since the march starts
                                                only once every partition reports idle.
6       ``idle_stage0`` of region 3 set by a    The clear is followed by an idle clear of region 3:       no port of the
        BIST clear, not cleared                 ``idle_stage1`` in C + 3, ``result_clear`` in C + 4 and   top sees it
                                                a second ``edge_e_clear`` pulse in C + 5. Window, ring,
                                                merge history and the top's edge copy are already empty
                                                then, and no hit reaches them before C + 5. The
                                                partition's ``bist_idle`` stays low until C + 6 instead
                                                of C + 3, but the BIST controller reads ``part_idle``
                                                only after eight cycles of ``STATE_DRAIN``, in C + 9 at
                                                the earliest (``hcl_bist_controller.sv``, lines 106 to
                                                113).
10      bit 2 of ``bist_fail`` in the BIST      The extra bench's ``bist`` run with a stuck bit in ring   caught
        compare never set                       SRAM 2 of ``u_part0`` requires ``BIST_PARTS`` 0004 and
                                                ``BIST_FAIL`` 0004 at station 1.
23      bit 3 of ``last_pixel`` in region 0's   ``last_pixel`` is read only by ``malformed``              equivalent
        decode held at one                      (``hcl_decode.sv``, line 82), and a 10-bit value exceeds
                                                511 exactly when bit 9 is set. The stuck bit is the
                                                adder's output, after its carry, so bit 9 is unchanged.
90      ``result_before`` of region 2 loaded    ``result_before`` is read through ``border_before`` and   equivalent
        in every cycle                          ``border_union`` only by ``want``, ``send``,
                                                ``last_mask`` and the merge queue's entry, all behind
                                                ``labelled``, which needs ``result_valid`` (line 303).
                                                ``result_valid`` is set only in the cycle after a
                                                ``window_update``, in which both designs loaded the same
                                                value.
104     ``result_hit`` of region 0 loaded in    ``result_hit`` is read by the merge entry's timestamp,    equivalent
        every cycle                             which is stored only on ``push``, and by the edge and
                                                ring write registers, which load only under
                                                ``result_valid`` (lines 399 to 405). The reasoning of
                                                mutant 90 applies.
107     ``clear`` of the partition's input      ``clear`` then differs from the design's only from the    no port of the
        registers left off the core reset       fall of ``rst_n`` to the next clock edge, at which it     top sees it
                                                takes ``bist_clear``, which the top's BIST controller
                                                holds low through a core reset. In that time the
                                                partition's ``core_rst_n`` is already low, and every
                                                register that reads ``clear``, directly or through
                                                ``load`` and ``ready_next``, is held by it. The
                                                testbench ties ``test_mode`` low and runs the clock
                                                through every reset.
======  ======================================  ========================================================  ===============

Mutants 23, 90 and 104 are equivalent at the partition's own pins too.
Mutants 5, 6 and 107 change the partition's pins only in ways that the top
never drives or never reads. A test that kills them must drive ``hcl_part``
alone, which the testbench cannot do without a bench of the partition's
own, so each waits until the testbench may change after release 1.1:

- mutant 5: raise ``bist_clear`` while a merge word waits on ``rec_hold``,
  and require ``rec_merge`` low whenever ``rec_valid`` is 00;
- mutant 6: on an idle partition, require exactly one ``edge_e_clear``
  pulse for each ``bist_clear`` pulse, and ``bist_idle`` high again two
  cycles after the ``edge_e_clear`` pulse;
- mutant 107: hold ``bist_clear`` high while ``rst_n`` is released, and
  require ``edge_w_clear`` and ``edge_e_clear`` to rise at the fourth rising
  clock edge after ``rst_n`` rises, where the mutant raises them at the
  third.

Not run
-------

Only the bench and mutant checks were run, and the partition's whole run was
not repeated with the changed configuration. The coverage check was not
repeated, so the lines that the faulty run adds to the partition's coverage
were not measured. The gate-level check, which now also simulates the
partition's netlists with the project's SRAM model, was not run. No mutant
proof was repeated with a longer time, so mutants 23, 90 and 104 rest on
the reasoning above.

The extra bench does not count at a release, which counts the design's
bench alone. To count there, the faulty run must replace the ``bist`` entry
of the partition's design description, as the top's did.

Partition picture
-----------------

The integration manual's picture of the routed partition,
``doc/images/hcl_part_layout.png``, is ``build/hcl_part/6_final.png`` of run
010 as ``flow/image.tcl`` drew it (660 by 660 pixels, 676 kB), reduced to
330 by 330 pixels and 75 kB by this script with the KLayout Python module::

    import sys

    import klayout.lay as lay

    source = lay.PixelBuffer.read_png(sys.argv[1])
    width = source.width() // 2
    height = source.height() // 2
    target = lay.PixelBuffer(width, height)

    # average each 2 by 2 block and keep 4 bits a channel, so that the noisy routing compresses
    for y in range(height):
        for x in range(width):
            pixels = [source.pixel(2 * x + dx, 2 * y + dy) for dy in (0, 1) for dx in (0, 1)]
            value = 0xff000000
            for shift in (16, 8, 0):
                value |= (sum((pixel >> shift) & 0xff for pixel in pixels) // 4 & 0xf0) << shift
            target.set_pixel(x, y, value)

    target.write_png(sys.argv[2])

Saved as ``shrink.py``, it was run as::

    $PYTHON_EXE shrink.py build/hcl_part/6_final.png doc/images/hcl_part_layout.png
