094: lockup latches at the projection intake's crossing
=======================================================

Release 1.1's tops carried their largest waste at one crossing. The
projection intake's early clock branch launched the head into the balanced
tree about 360 ps ahead of its capture flops at FF, and every such path took
11 or 12 delay cells. This run replaces that crossing with lockup latches
(the specification's Clocks and modes and Hold budgets give the structure and
the margins) and moves everything that no budget holds on the early branch to
the balanced tree. The partitions are untouched.

We built both revisions' tops in working builds with eight threads, on
partition layouts that are byte for byte those of release 1.1: the final DEF,
LEF and three Liberty views of both partitions hash as release 1.1's rebuild
does, after every flow change below. For the comparison we rebuilt release
1.1 (commit c8ea40d, whose build inputs equal 2c1e90f's) the same way, and it
gave run 084's hold-cell figures exactly. The final layouts are those of
commit 3da20c7, which run 095 builds again from a clean checkout. Sign-off
ran here in groups (``--only``), not as a whole.

.. image:: 094_top_final.png
   :width: 480

The RTL change
--------------

The early branch keeps ``ready_q``, the two valid flops that decide it and
the 550 flops that capture ``proj_*`` at the pins, 553 in all against 637.
The command registers and the two arrival stamps move to the balanced tree.
277 latches (``DLLx1``, transparent while ``clk`` is low) hang on the early
branch's leaves and pass ``head_valid_q``, ``skid_valid_q``, ``head_kind_q``,
``head_index_q`` and ``head_data_q`` to the balanced tree. The dispatch
decision is built from the head flops for the intake's enables and
``ready_q``, and from the latches for everything on the balanced tree. Every
bench run passes on the RTL in four states. The new intake assertion check
(two dispatch copies equal, each latch equal to its flop, at every edge
outside reset) passes all twelve runs of each revision and catches both of
its planted faults.

Flow changes, in the order the layouts asked for them
-----------------------------------------------------

The first layout, with release 1.1's flow, had 7,382 hold cells on the base's
top (12.6%). Four changes came from reading it and its successors, not from a
sweep.

The early branch came out with 32 leaf buffers (830 sinks in groups of 48),
which slowed its root and added about 25 ps at FF to every capture flop's
hold need. Groups of 56 give it 16 leaves again.

With hold repaired to zero on the global routes, the routed top kept 40 to
80 ps of hold slack on most key-stream inputs and up to 200 ps on some
command registers, each with two to six repair cells, because the global
routes misjudge those paths. The flow's hold slack at FF on that routed
layout, with the cells in place:

.. code-block:: text

   slack bin (ps)        0   20   40   60   80  100  ...  160  180
   beat_data_q D pins         105  486  293  123   17
   cmd_data_q D pins           15   86   63    1              38   53

The top's global-route repair now stops 50 ps short, and the repairs on the
routed layout finish the job.

Sign-off's helper for the mean clock arrival counts latches among the sinks,
while the place-and-route tool's version counts flip-flops only. On the final
routed top the two means at FF were 351.1 ps and 365.2 ps, and sign-off
would have found hold misses on inputs that the flow had met. The top's hold
ECO now takes the reference register that the open timer picks on the routed
layout at FF (``u_threshold_net.root_score_q[94]``).

With those changes the base's top had 5,075 hold cells (9.0%), but its
sign-off setup slack fell to +49.7 ps, from +60.3 ps in release 1.1. The
worst path ran from ``credit_q[7]`` through the dispatch logic into the
head's load-enable mux and five repair cells at ``head_data_q[109]/D``. Those
cells were the capture flop's hold delay against the pin, and at the D pin
they delay the enable path too. Keeping 55 ps of setup in every repair gave
+62.0 ps, but 9.5% and 10.1% of hold cells, so we left the margin at 40 ps
and moved the delay instead. Two delay cells now sit behind each of the 276
projection input buffers, inserted after the clock tree, ahead of the muxes.

The drop's global routes read one key wire to ``u_part7`` 183.5 ps short
(-59.6 ps on release 1.1's drop), with one 217 ps buffer stage on a detour,
which stopped the flow before detailed routing. After routing the drop's
setup slack was +42.4 ps in the flow's own extraction, so the guard now
allows 200 ps at the top. The final drop reads -58.3 ps there and +61.2 ps
after routing.

Hold-repair cells
-----------------

The flow's hold-cell report, after the ECO (release 1.1 rebuilt against this
run's final layouts):

.. code-block:: text

                           base top          drop's top
   class                   1.1     1.2       1.1     1.2
   scan                     55      71        75      58
   partition input, SRAM   531       0       310       0
   port                    875   1,537     1,469   1,615
   other                 6,368   2,388     6,779   2,082
   all                   7,829   3,996     8,633   3,755
   placed cells         58,708  55,437    58,452  55,470
   share                 13.3%    7.2%     14.8%    6.8%

The largest groups, by the register whose pin each chain delays:

.. code-block:: text

                                  base top          drop's top
   group                         1.1     1.2       1.1     1.2
   u_proj_intake.cmd_data_q    2,101       5     2,066     155
   partition inputs              701       0       485       0
   u_proj_intake.stamp_q         465       0       197       1
   u_proj_intake.head_stamp_q    179       1       237       0
   u_proj_intake.credit_q        149       0       147       0
   u_proj_intake.cmd_index_q     119       0        85      37
   u_proj_intake.head_data_q   1,740     221     1,193     148
   u_proj_intake.skid_data_q     677     565       725     511
   u_key_stream.beat_data_q    1,098   2,392     2,671   1,993

The crossing's groups, about 3,700 cells on the base, are gone. The capture
flops' groups include the 552 delay cells behind the input buffers, which the
report counts as port cells. The key stream's inputs rose on the base,
because sign-off's mean now counts 830 early sinks instead of 637 and puts the
reference register further ahead, and because the ECO now repairs against
that reference.

The crossing's worst paths
--------------------------

Sign-off's parasitics of the base's final top, one corner a session, with
the constraints' 5% derates:

.. code-block:: text

   latch to command register, hold   SS +59.6 ps  TT +187.2 ps  FF +260.3 ps
   head flop to its latch, hold      SS +46.2 ps  TT  +30.0 ps  FF  +19.6 ps
   latch to balanced tree, setup     SS +319.4 ps

   588.0  588.0   clock clk (fall edge)                           FF
    14.8  602.8 v clk (in)
    21.0  623.8 v clock_early_root/Y (BUFx16f_ASAP7_75t_L)
    28.4  652.2 v clock_early_leaf_13/Y (BUFx16f_ASAP7_75t_L)
    25.8  678.8 v u_proj_intake.lockup_data[215]$_DLATCH_N_/Q (DLLx1_ASAP7_75t_L)
    11.5  690.2 v u_proj_intake.cmd_data_q[215]$_DFFE_PP_/D
   415.8          cmd_data_q[215]/CLK, balanced tree; required 429.9
   260.3          slack (MET)

At SS the latch ``lockup_data[221]`` opens at 696.1 ps and its command
register is clocked at 691.5 ps, so the margin there is mostly the latch's
own 35.8 ps and the mux.

Sign-off's timing
-----------------

.. code-block:: text

   base top   PASS  slack  42 of 42 items passed, 319 s
              worst setup func SS +78.8 ps, hold func FF +6.2 ps, shift SS setup +1,017.6 ps
   drop's top PASS  slack  42 of 42 items passed, 287 s
              figures: period_ns=1.176 setup_slack_ns=0.074269 hold_slack_ns=0.006607

Release 1.1 had +60.3 and +2.1 ps on the base's top and +60.1 and +3.2 ps on
the drop's.

On the intermediate layout with 5,075 hold cells we also ran sign-off's
electrical, sdc, structure, equiv, rtl, crossings, coverage, gatesim and
mutants groups on the base's top, and each passed. The mutant check's
survivors were 21 and 103, where 103 is release 1.1's 104 (``word_last``
stuck at 1 in ``u_part4``): the new intake's text moved the draw's
numbering by one. Its clocks group failed only on port skew:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.096542 ns (at most 0.0588), u_key_stream.beat_data_q[163]$_DFF_P_/CLK at 0.6771, mean 0.5806; 1185 of 1185 port registers over
   fail port_skew/func/TT/clk: 0.072357 ns (at most 0.0588), u_key_stream.beat_data_q[163]$_DFF_P_/CLK at 0.5046, mean 0.4322; 672 of 1185 port registers over
   fail port_skew/func/FF/clk: 0.058957 ns (at most 0.0588), u_key_stream.beat_data_q[163]$_DFF_P_/CLK at 0.4064, mean 0.3475; 7 of 1185 port registers over
   note: 553 listed registers are not held to the mean arrival

Release 1.1 read 82.7 ps at SS and 65.2 ps at TT and met FF. We timed the
final layout on sign-off's parasitics, one corner a session, and took the
mean of the clock arrival at every register and latch that ``clk`` reaches:

.. code-block:: text

   corner   listed offsets (553)   latches (277)   others (4,965)   all (5,795)   helper's mean
   SS            123.1 ps             117.5 ps        663.7 ps        586.0 ps      586.0 ps
   TT             88.6 ps              87.9 ps        494.8 ps        436.6 ps      436.6 ps
   FF             69.8 ps              70.8 ps        398.1 ps        351.1 ps      351.1 ps

On the intermediate layout the same sums gave 580.6, 432.2 and 347.5 ps,
equal at each corner to the mean that the port-skew item printed. We infer
from the figures, not from sign-off's code, that the item takes the mean over
all sinks, counting the 553 registers that the configuration lists as
offsets and the 277 latches. About the other 4,965 there, the worst port
register (``beat_data_q[163]``, at 677.1, 504.6 and 406.4 ps) lay 19.5, 14.7
and 12.4 ps from the mean, inside the 58.8 ps window. The item stays a
``tool:`` row, and run 095 gives its figures on the final layouts.

What was not run
----------------

Sign-off's whole run, the own checks (flat timing, port skew, scan shift,
floorplan, Vt share, four-state runs) and the final layouts' logic, function
and mutant groups belong to run 095.
