Slot check 1: restarted warm starts at LANES = 2
================================================

The slot requirement asks one instance to take the 138 RBGs of a 0.5 ms slot, 500,000 core
cycles. Until this run the README gave it as met from a warm RBG that reaches cap 3 without
restarting (3,347 cycles, against 3,623 for each of 138). A warm start that fails the row-sum
test restarts from the identity and costs more, and no run had timed a slot with restarts.

``make slot-check`` runs ``scripts/slot_check.py`` twice on the RTL at LANES = 2, with the
testbench and Verilator. Each run sends one slot back to back: configuration SMOOTH 0, LOAD
0x200, THRESH 0x100 and CAP 3, then RBGs 0 to 68 of carrier 0 and carrier 1 in turn. Each
element holds white noise of 2,000 counts per part and one interferer of 12,000 counts per part
on the eight ports. In the first run the interferer keeps one direction. In the second its
phases across the ports alternate between two random sets from one index to the next, which is
legal input, and every warm start's first check then reaches a row sum of 3. The span is
measured from the first accepted beat to the last ``m_axis_tlast``.

.. code-block:: text

   slot-check: model: 58 of 138 RBGs restart (136 warm), 138 reach cap 3 unconverged
   slot-check: RTL slot span: 492122 cycles from the first accepted beat to the last tlast, model 492121, difference +1, slot 500000
   slot-check: PASS: the slot takes 492122 cycles, 7878 fewer than 500000

   slot-check: model: 136 of 138 RBGs restart (136 warm), 138 reach cap 3 unconverged
   slot-check: model at LANES 2, 48 elements: cold 3331, warm capped 3347, restarted capped 3888 cycles
   slot-check: model: without restarts the slot takes 460743 cycles, and each restart adds 541, so at most 72 restarts fit in 500000
     schedule: 530940 cycles measured, 530803 from the model at LANES 2 plus 137 idle, ratio 1.000
     summary: 6552 input beats accepted, 1104 output beats checked in 138 RBGs, 0 errors
     BENCH PASS
   slot-check: RTL slot span: 534320 cycles from the first accepted beat to the last tlast, model 534319, difference +1, slot 500000
   slot-check: FAIL: the slot takes 534320 cycles, 34320 more than 500000

Both runs match the model bit for bit, and their spans from the first output tlast to the last
equal the model's sum plus one idle cycle per RBG, as the testbench requires. The whole span is
one cycle longer than the model's sum, within the first RBG (3,380 cycles from its first beat to
its last output beat, against 48 beats and 3,331 cycles). A restart costs the warm start's square (256 cycles), its check (261),
the abandoned update (16) and the restart (8), 541 cycles in all, so a restarted RBG that
reaches cap 3 takes 3,888 cycles. Without restarts the slot takes 460,744 cycles, and it fits
while at most 72 of its RBGs restart. The steady interferer gives 58 restarts and fits with
7,878 cycles to spare. The turning one gives 136 and misses by 34,320 cycles, so the residual
stream backs up.

=====================================================  ================================  ======================
Figure at LANES = 2, cap 3                             Claimed before                    Measured
=====================================================  ================================  ======================
capped 48-element RBG with its warm start              3,347 cycles                      3,347 (78 RBGs, run 1)
restarted capped 48-element RBG                        not stated                        3,888
slot with 58 restarts                                  not stated                        492,122
slot in which every warm start restarts                met (from 3,347 per RBG)          534,320
restarts that a slot can hold                          not stated                        72
=====================================================  ================================  ======================

The design is not changed. The slot requirement is listed as missed for slots with more than 72
restarts, in ``signoff/pending`` under ``slot_cycles``, in the README's target table and in the
specification (Cycle counts), and ``make signoff`` fails in its own checks until it is met.

Not run: the slot at other lane counts on the RTL, and a slot whose RBGs converge before the cap.
