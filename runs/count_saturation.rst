Count saturation on the whole RTL
=================================

A bank count saturates at 2^32 - 1 (*Erne-PDE interface*, Pairs and bank
updates). No sign-off bench run reaches it, because one cell takes at most 512
counts a cycle and the bench runs get 40 s together. The run
``+test=count_saturation`` of ``tb/erne_top_tb.sv`` therefore stands on its own
and is started by ``scripts/run_bench.sh +test=count_saturation``.

The case ``tests/cases/count_saturation`` comes from ``scripts/gen_cases.py``.
After the frame that every partition drops after reset, each head sends one
frame in which a face 0 cell takes 2^32 / 512 + 17 merged pairs on its centre,
so its count passes 2^32 and then takes 17 more slots at 2^32 - 1. The bench
sends a pair of the case file as often as the file ``repeatN.hex`` says, which
keeps the case at 47 entries a head. Strength is capped at 2^19 - 1 long before
saturation, so the count shows only in the centroid. The neighbour one column
up holds about 50 million counts and the neighbour one row up about 20 million,
chosen so that the centroid's column step sits exactly at a rounding boundary:
with the count one below 2^32 - 1 the column step is already 2 instead of 1.
The generator checks on the model that the counts 2^32 - 2, 2^32 - 3,
2^32 - 257, 2^32 - 513, 2^31 - 1 and the wrapped sum each give another record.
The four heads use four cells, so the plane frame has four planes, compared
beat by beat with the model.

Results
-------

Both runs were made on the frozen RTL of commit dfbf3fb with
Verilator 5.046 on one core of 8 to 10, while sign-off's mutant group of the
partition ran on the same cores.

.. list-table::
   :header-rows: 1

   * - RTL
     - Core cycles
     - Wall time
     - Result
   * - as designed
     - 8,543,259 (last pair at 8,527,987)
     - 291 s
     - ``BENCH PASS``, the plane frame of 5 beats matches the model
   * - saturation value 0xFFFF_FFFE in ``erne_bank`` (bad input)
     - 8,542,969
     - 276 s
     - ``BENCH FAIL``: plane beat 1 expected m (-15331, -15331, -24568), got
       m (-15312, -15336, -24576)

The run is part of ``make signoff`` only if the Makefile calls it; it is not
among the sign-off bench runs of ``designs/erne_top.json``.
