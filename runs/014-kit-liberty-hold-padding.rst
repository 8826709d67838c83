Hold padding on the matrix inputs
=================================

Flat timing read with the kit's own cell Liberty (revision 0.1.4) still
misses setup in ``func`` at the slow corner (-0.121 ns in run 012). This run
looked at where the matrix inputs' padding comes from and tried to trade it
for setup in the top's ECO. Trial t7 passed all eight flat runs at the final
stage, and the flow takes it (commit 33147b4).

Every trial reran the top's final stage, or the top from its floorplan, on
the layout of run 012, rebuilt from commit edfb442 in run 015. The flat
figures below read the flow's extraction scaled as sign-off scales it
(capacitance times 1.12 and 0.88), which gives -0.141 ns where sign-off's own
extraction gave -0.121 ns on the same layout.

Cause
-----

On ``mx_valid[10]`` into ``u_part2``'s region 2 idle counters, the top
keeps five ``sg13g2_buf_1`` hold buffers and an input buffer ahead of the
partition's pin. With the kit's revision the path misses setup by 0.141 ns
flat, and its hold at the fast corner is +0.248 ns flat. The top reads the
same path at +0.042 ns of setup and +0.120 ns of hold, since flat timing
takes the matrix inputs' budget at a register whose clock arrives 0.18 ns
later at slow and 0.13 ns later at fast than the top's reference::

    flat, slow_kit   input external delay 4.900 at 3.400    -0.141 slack
    flat, fast_kit   input external delay 0.000 at 1.374    +0.248 slack
    top,  slow_kit   hold15516/X                            +0.042 slack
    top,  fast_kit   hold15516/X                            +0.120 slack

So the path needs about 0.18 ns more setup at the top than the top's own
constraints ask for, and its hold has about 0.07 ns to spare at the top's
margin of 0.05 ns.

Each round of the top's ECO first repairs setup and then hold. In the first
round the hold repair reported 4 endpoints with hold violations, as many as
there are partitions, which suggests that it counts each partition as one
endpoint, and inserted 529 hold buffers. Some went on paths whose own hold
was above the margin: ``mx_valid[11]`` had four buffers and +0.052 ns of hold
when the first round began, and two more buffers and +0.105 ns when the
second began. The ECO's swap of delay cells for lighter ones ran before these
repairs, so that the repair padded the paths again after it.

Trials
------

=====  ===================================================  ===========  ===========  =============
Trial  Change to the top's flow                             slow (ns)    slow_kit     fast_kit hold
=====  ===================================================  ===========  ===========  =============
012    run 012 and release 1.1                              +0.032       -0.141       +0.051
t1     hold buffers removed before the round's repairs      -0.039       -0.181       +0.051
t2     t1 with 0.025 ns of hold margin taken off the        +0.030       -0.138       +0.051
       matrix inputs, from the tree stage on
t3     removal after the round's hold repair                +0.014       -0.111       +0.051
t4     t3 with the delay cell swap after the hold repair    +0.127       -0.045       +0.048
t5     t4 with t2's matrix input margin                     +0.109       -0.033       +0.051
t6     t5 with the ECO's setup margin at 0.12 ns (0.05)     +0.011       -0.076       +0.051
t7     t5 with a third ECO round                            +0.173       +0.046       +0.051
t8     t4 with a third ECO round                            +0.114       -0.058       +0.051
=====  ===================================================  ===========  ===========  =============

The removal takes each buffer named by the hold repair on a path whose setup
slack is under 0.40 ns at the slow corners, and removes it where its output's
hold slack less its fastest delay stays at the ECO's hold margin. The nets on
both sides of a removed buffer are rerouted with the round's other nets.
Removed before the repairs (t1), the buffers came back in the same round's
hold repair and the reroute left setup worse. After the hold repair, with the
delay cell swap moved there too (t4), the matrix inputs' worst flat setup
with the kit's revision rose from -0.141 to -0.045 ns.

In t5 the matrix inputs pass, and the worst path is inside the top, from
``g_border[1].u_east_queue.count[2]`` to ``u_event_builder.write_data[9]``
(-0.033 ns). The top's own timing reads the same miss with the kit's revision
(-0.033 ns at the kit's slow corner, against -0.004 ns on release 1.1's
layout). The top's hold at the kit's fast corner fell to +0.031 ns against
the delivered constraints (+0.083 ns on release 1.1's layout). The ECO's
repair had met its 0.05 ns margin on that path before the round's reroute and
the final detailed route. A wider margin (t6) changed more cells, and the
reroute then left the top 0.119 ns of setup at the slow corner with sign-
off's Liberty (0.208 ns in t5), and a flat miss of 0.076 ns with the kit's
revision from FIFO SRAM 0's read data into ``u_output_fifo.read_word``, the
path that a registered FIFO read would take out. The trials were stopped
there.

The core of t4's change to the ECO round, after ``repair_timing -hold``::

    foreach name [lmap cell [get_cells -filter "name =~ hold*"] {get_name $cell}] {
        set cell [get_cells $name]
        set input [get_pins -of_objects $cell -filter "direction == input"]
        set output [get_pins -of_objects $cell -filter "direction == output"]
        if {[llength $input] != 1 || [get_property $output slack_max] >= $hold_cell_setup_limit} {
            continue
        }
        set delay 0.0
        foreach edge {rise fall} {
            set delay [expr {max($delay, [get_property $output arrival_min_$edge] - [get_property $input arrival_min_$edge])}]
        }
        if {[get_property $output slack_min] - $delay >= $eco_hold_margin} {
            remove_buffers $name
        }
    }

The third round
---------------

Each round's reroute moves wires that the round did not judge, and the last
round's reroute is judged by no repair at all. A third round reran the
repairs on the second round's result and rerouted 163 nets, against 261 in
the second round of t5. In t7 all eight flat runs pass::

    func  slow      setup +0.173   hold +0.313      shift slow      setup +5.939
    func  slow_kit  setup +0.046   hold +0.280      shift slow_kit  setup +5.918
    func  fast      hold  +0.074                    shift fast      hold  +0.074
    func  fast_kit  hold  +0.051                    shift fast_kit  hold  +0.051

The top's own timing against the delivered constraints, on the same scaled
extraction, reads +0.129 ns of setup and +0.122 ns of hold with sign-off's
Liberty, and +0.046 ns and +0.027 ns with the kit's revision. Without the
matrix inputs' later hold target (t8), ``mx_valid[10]`` still missed by
0.058 ns, so the flow takes t7 whole: the later target of 0.025 ns on the
matrix inputs' hold, the swap and the removal after each round's hold repair,
and three rounds. The whole top was rebuilt with it and signed off in run 016.
