Accuracy of the fixed-point arithmetic
======================================

The bit-exact model (``model/mfu_model.py``) was compared with a
double-precision reference (``model/reference.py``) on the four benchmark
robots of ``model/robots.py``. The reference builds the mass matrix by the
composite-rigid-body method with full 6x6 spatial transforms and inertias
(``X' I X``) and solves it densely, so it does not share the ten-parameter
formulas of the specification. Both take the same quantized model, so the
error below is that of the block's arithmetic. The column for exact inputs
solves the unquantized robot with the same torques instead.

Each robot was run in 300 configurations with joint angles uniform in
(-pi, pi). The torques are ``tau = H qdd`` from target accelerations uniform
within the stated bound, rounded to 14 fraction bits, so the reference
accelerations stay within that bound. Models that the block flags are left
out of the error figures and counted instead.

.. code-block:: sh

   python3 model/reference.py --acceleration 4
   python3 model/reference.py --acceleration 20

Robots
------

.. list-table::
   :header-rows: 1

   * - robot
     - joints
     - links
   * - serial chain
     - 12
     - arm with alternating 90 degree twists, links 0.4 to 0.1 m, masses 4 to
       0.3 kg
   * - branched tree
     - 12
     - two-joint torso with two five-joint arms
   * - single joint
     - 1
     - one link, 0.3 m, 2 kg
   * - branched tree
     - 16
     - two-joint torso with two seven-joint arms

Every link is a solid rod, and the arm links have their centre of mass 10 mm
off the rod axis. ``J`` about the joint origin is the inertia about the centre
of mass plus the parallel-axis term.

Results
-------

Errors are in rad/s2, against the reference on the quantized model.

.. list-table:: Accelerations up to 4 rad/s2
   :header-rows: 1

   * - robot
     - flagged
     - max error
     - RMS error
     - max error, exact inputs
     - max error, H rounded only
     - max abs ``L``
     - max abs ``z``
     - pivots (kg m2)
   * - serial chain, 12
     - 0
     - 1.62
     - 0.131
     - 1.77
     - 0.55
     - 22.2
     - 134
     - 0.00104 to 8.15
   * - branched tree, 12
     - 0
     - 0.722
     - 0.083
     - 0.967
     - 0.364
     - 14.9
     - 65
     - 0.00104 to 3.67
   * - single joint
     - 0
     - 7.5e-6
     - 4.4e-6
     - 5.9e-4
     - 0
     - 0
     - 4
     - 0.0608
   * - branched tree, 16
     - 0
     - 1.07
     - 0.115
     - 1.09
     - 0.686
     - 18.8
     - 91
     - 0.00104 to 3.67

.. list-table:: Accelerations up to 20 rad/s2
   :header-rows: 1

   * - robot
     - flagged
     - max error
     - RMS error
     - max abs ``z``
   * - serial chain, 12
     - 40 of 298
     - 7.11
     - 0.639
     - 535
   * - branched tree, 12
     - 9 of 300
     - 3.77
     - 0.407
     - 361
   * - single joint
     - 0 of 300
     - 1.6e-5
     - 8.7e-6
     - 20
   * - branched tree, 16
     - 32 of 300
     - 4.99
     - 0.526
     - 452

At 20 rad/s2 two serial-chain configurations needed more than 512 N m and
were not run.

The error grows toward the distal joints. On the serial chain at 4 rad/s2 the
largest error per joint, from joint 1 to joint 12, is::

   0.0048 0.0039 0.0099 0.014 0.023 0.031 0.073 0.10 0.17 0.44 0.81 1.62

Findings
--------

The ten-parameter formulas of the specification agree with the 6x6 product.
Evaluated without rounding on the unquantized robots, the two mass matrices
differ by at most 7e-16 of the largest entry.

Every pivot of the benchmark robots lies in the specification's range. The
smallest is 0.00104 kg m2 (the 0.3 kg distal link about its own axis) and the
largest 8.15 kg m2, so ``p`` runs from 4 to 17.

The scaled vector ``z = L x`` is larger than the accelerations, since a light
distal link has ``L`` entries up to 22. ``z`` reaches 134 at 4 rad/s2 and 535
at 20 rad/s2. With the 16 fraction bits first given to ``z`` it saturated in
2 of 300 serial-chain models at 4 rad/s2, so ``z`` and the accelerations now
carry 15 fraction bits (range 256) and ``z`` takes the shift ``p - 1``. None
of the models at 4 rad/s2 is then flagged. At 20 rad/s2 a sixth of the
multi-joint models still exceed the range and are flagged, which the
specification states as a limit of the format.

The accuracy on the distal joints is set by the 14 fraction bits of ``H``.
A pivot of 0.001 kg m2 is about 17 units of the last place. Rounding ``H``
alone to its format and solving exactly already gives 0.55 rad/s2 on the
serial chain at 4 rad/s2, and the rounding of every walk step and every LTDL
update brings the total to 1.6 to 3 times that. The specification's
accuracy target (2 rad/s2 at worst, 0.2 rad/s2 RMS, at 4 rad/s2) rests on
these figures.

``L`` reaches 22.2 against its range of 32 on the serial chain.

Test vectors
------------

``model/make_vectors.py`` writes every case of ``tests/cases`` from fixed
seeds, and ``model/check_model.py`` regenerates them into a temporary folder
and fails on any difference. It also replays each committed case through the
model, checks the buffer maps at 16 joints, and compares the model with
values of the truncated product, the write-back and the reciprocal worked by
hand.

.. code-block:: sh

   python3 model/make_vectors.py
   python3 model/check_model.py

A model file has one line per beat: bit 64 is ``model_last`` and bits 63:0
are ``model_data``. A result file has one line per beat: bit 32 is
``result_last`` and bits 31:0 are ``result_data``. One extra line with the
end bit (bit 65 or bit 33) closes each file, and the first line is a comment,
which Verilator and Icarus ``$readmemh`` skip.

.. list-table::
   :header-rows: 1

   * - case
     - frames
     - model beats
     - contents
   * - workload
     - 12
     - 1740
     - the 12-joint serial chain back to back, angles and torques random
   * - random
     - 24
     - 2748
     - random chains and trees of 1 to 16 joints, random data in the ignored
       upper 8 bits of every value word and in bits 63:32 of the header
   * - pivots
     - 9
     - 1425
     - two models whose pivots span ``p`` from 4 to 18, the three multi-joint
       benchmark robots, a massless distal link (zero pivot) and a negative
       distal inertia (negative pivot), each followed by a clean model
   * - saturation
     - 8
     - 668
     - accelerations beyond 256 rad/s2, a pivot above 16 kg m2 (``z`` shift
       17), a pivot below 2\ :sup:`-10` kg m2 (``L`` shift -1) and a
       composite inertia beyond 512 kg m2, each followed by a clean serial
       chain
   * - malformed
     - 19
     - 788
     - joint counts 0, 17 and 31, a parent equal to its joint and one above
       it, ``model_last`` early (on beat 29 of 60 and on the header) and late
       (by four beats and by one), each between good frames
   * - backpressure
     - 8
     - 860
     - eight topologies from 1 to 16 joints, for a run that holds
       ``result_ready`` low

Clean frames use accelerations up to 4 rad/s2 and are drawn again until the
model flags nothing. Good frames keep bits 31:5 of the parent word and bits
15:5 of the header at zero, because the interface does not call those bits
ignored.
