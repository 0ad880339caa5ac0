Enabling a head again
=====================

The case
--------

With ``HEAD_ENABLE`` at ``0xB``, the heads in phase and a frame period well
over 40,000 cycles, head 2's frame-9 trailer comes at about 9T + 13.5k and is
discarded, and head 3's comes at about 9T + 15.6k. The host writes ``0xF`` at
9T + 14k. The top then waited for head 2 to collect frame 9, which it had
already discarded, so no frame work started. Head 2 discarded all of frame 10
up to its trailer and collected frame 11. Meanwhile the frame-10 peaks of heads
0, 1 and 3 waited on a low ``pk_ready``, and their regions 9 and then 10 were
dropped as older. Their ready stayed low for about T + 29k cycles against the
40,000 of *Erne-PDE interface* (The top), and frames 9 and 10 gave no plane
frame. The collector did what the interface said. The interface itself let a
discarding head hold back the frame start.

The fix
-------

A head that is discarding after its enable no longer holds back the frame
start and takes no part in it. The trailer that ends its discard marks its
region collected, empty, with that trailer's frame number, so the head joins
the frame the others are collecting. This follows the review's suggestion with
one addition. When no other enabled head is collecting, the trailer only ends
the discard. Without that rule, enabling every head from none would make a plane
frame out of the first head's empty region alone, which the collector of
dfbf3fb never sent.

The interface and the specification were changed and the reference model
followed in commit 4bdc55e. The collector followed in commit a76b0de, which
adds no register.

Unit runs
---------

``tests/units/top/run.sh`` gained six timed cases with frames 45,000 cycles
apart. It also gained a limit of 20,000 cycles on the wait of a record for
``pk_ready``, with plane-stream stalls not counted. The first case is the
review's, with trailers at 13,000 (heads 0 and 1), 13,500 (head 2) and 15,600
(head 3) cycles into each period and the enable written at 14,000.

.. list-table::
   :header-rows: 1

   * - Run (seed 1, testbench of 4bdc55e)
     - Result
     - Longest record wait (cycles)
     - Plane frames
   * - collector of dfbf3fb (before)
     - FAIL, 277 errors, time-out
     - 57,503 in the review case (heads 0, 1 and 3). The last case never
       ends.
     - First miss at plane frame 16 (the re-enable case). Of frames 9 to 11
       in the review case only frame 11 is sent, and each later timed case
       also loses its first frame.
   * - collector of a76b0de
     - PASS
     - 14,604 (head 2, its trailer after the others' start)
     - 43 of 43
   * - collector of a76b0de, seeds 2 and 3
     - PASS
     - 14,603
     - 43 of 43

Nine mutants of the new terms were run from copies of ``rtl/``, and each
failed the unit run (``tests/units/top/README.rst`` lists them). One more,
with the fallback of the eight-apart drop taken over the collected heads, is
equivalent. A discarding head's region is already empty and its collected flag
clear, so the line was left as it was. The model tests (``python3 -m unittest
discover -s tests/model``) pass at 4bdc55e with 68 tests. Four of the new ones
fail on the model before 4bdc55e, and so does the changed ``test_head_enable``.

Sign-off groups
---------------

Run with ``--only design,bench,coverage`` on clean exports of a76b0de and of
6e03939, the latter after the bench's ``heads`` run was reordered in 443069f:

.. list-table::
   :header-rows: 1

   * - Group
     - Result at a76b0de and at 6e03939
   * - design
     - PASS, 14 of 14
   * - bench
     - FAIL, 15 of 16. The run ``test=heads`` fails at plane frame 2.
       ``tests/cases/heads/planes.hex`` was made by the old model, which
       expects no plane frame for frame 3. The new collector sends frame 3
       (5 planes, heads ``1111``), since heads 2 and 3 now join it with empty
       regions.
   * - coverage
     - ERROR, since the ``heads`` run does not pass

The ``heads`` case was made again by ``scripts/gen_cases.py heads`` in the
export of 6e03939, outside the repository, and the ``heads`` run then passed
with 12 plane frames. At 6e03939 the committed case had not been made again.
At a76b0de,
where the case still collected the four heads in order, it had to be made with
heads 2 and 3 fed to the model first for frame 3. That copy passed the bench
with 16 of 16 and coverage with 99.341% of lines (1,508 of 1,518) and 98.08%
of branches (613 of 625). The collector of dfbf3fb gives the same figures with
the committed cases. The mutant group passed in that copy, with 27 of 30
caught (90%) and 20 of 20 in control logic (100%), in 964 s. Survivor 28 is
new. It holds ``discard[0]`` at 1 in ``collecting``, which the top-level bench
does not reach, and the unit run catches it.

Once the ``heads`` and ``head_reenable`` cases had been made again from the
model of 4bdc55e (commit 7b2dd59), a clean export of 3edaaee passed design (14
of 14), bench (17 of 17, 12 runs taking 43 s together) and coverage with the
same 99.341% of lines and 98.08% of branches. Its mutant group passed with 27
of 30 caught and 20 of 20 in control logic, in 852 s, and survivor 28 still
survives there.

At synthesis of the whole top with every module kept, at the slow corner, the
worst path through ``frame_start`` has 3.54 ns of slack (3.86 ns before). The
top grows from 18,748 to 18,874 cells and keeps its 5,589 registers. The
layouts of both levels were not built again.

Head 1 beside head 0 alone
--------------------------

Survivor 28 holds ``discard[0]`` at 1 in the collector's ``collecting`` term,
so head 0 no longer counts as a collecting head when another head's discard
ends. In the earlier scenes every discard ended while a head other than head 0
was collecting, so the bench could not see it. We added frame 12 to the
``head_reenable`` case (commit f6cebe6, made again by
``scripts/gen_cases.py head_reenable``). Once the planes of frame 11 are in,
the host writes ``HEAD_ENABLE`` to ``0x1`` and then to ``0x3``, so head 1 is
enabled again and discards up to its next trailer. Heads 0 and 1 then send
frame 12 together, head 1 with 200 pairs and one plane and head 0 with 300
pairs and four planes, so head 1's trailer comes first while only head 0 is
collecting. That trailer must collect an empty region, and the model gives one
plane frame of frame 12 with heads ``0011`` and head 0's four planes. The
generator checks that header. Head 0's trailer is out when its ``h0_ready``
rises, so the bench then waits at most the frame work's 20,000 cycles for that
plane frame.

.. list-table::
   :header-rows: 1

   * - Run (commit f6cebe6)
     - Result
   * - ``scripts/run_bench.sh '+test=head_reenable'``
     - PASS, 4 plane frames and 44 beats, longest ready wait 14,093 cycles
       (head 0), 111,649 core cycles
   * - the same run on a copy of the tree with the mutant in ``rtl/``
     - FAIL, ``plane frame 3 did not arrive in 20000 cycles (core cycle
       131650)``. Frames 0 to 2 match the model
   * - all 12 bench runs
     - PASS, 12 of 12, 52.7 s together on a loaded machine
   * - ``python3 -m unittest discover -s tests/model``
     - PASS, 68 tests

The other cases made by the generator came out unchanged. ``signoff run
signoff/erne_top.toml --only mutants -j 4`` on a worktree of f6cebe6 ended::

    PASS  mutants      2 of 2 items passed, 715 s
    all: 93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent, 1 set aside)
    control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)

Mutant 28 is now caught by ``test=head_reenable`` with the same first miss.
The two survivors, 25 (an inverted ``B_CLK`` at a vote bank) and 26 (the
merge unit's clock gate held open), change no port and stay in
``tb/pending``. The design, bench and coverage groups were not run on this
commit.

Found on the way
----------------

The specification (The top, and the ``pk_*`` ports in its floorplan part)
speaks of a two-entry record buffer for each head, while the collector has one
entry. Its ``pk_ready`` is low in the cycle
after each accepted record, so it takes one record every two cycles. This was
read from the RTL and not measured, and was left unchanged.
