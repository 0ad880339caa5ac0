Kit-update ECO of the partition
===============================

The ECO (``make eco-head eco-views-head``, ``eco/eco.tcl`` then
``eco/eco_shift.tcl``) starts from the partition's signed-off layout of commit
1ed8a7d (DEF sha256 3ceb5c6c), whose flow is that of commit 3b7e7e9, and reads
the kit that ``scripts/derive_kit.py`` derives (``runs/kit_update.rst``). Every
banned cell is swapped in place for its replacement, the constraints are read
again, and repair, legalization of the changed cells and routing of their nets
follow. The figures below come from the ECO layout of commit a8a245a (DEF
sha256 f04c0d16) and its whole sign-off run.

Banned instances
----------------

.. list-table::
   :header-rows: 1

   * - Cell
     - Before
     - After
   * - ``sg13g2_buf_1``
     - 2,138
     - 0
   * - ``sg13g2_inv_1``
     - 2,828
     - 0
   * - ``sg13g2_dlygate4sd1_1``
     - 78
     - 0
   * - ``sg13g2_ebufn_2``, ``_4``, ``_8``
     - 0
     - 0

Timing and changes
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen design, installed kit
     - ECO, derived kit
   * - sign-off setup / hold
     - +0.306 ns / +0.139 ns (SIGNOFF PASS, 29 checks)
     - +0.166 ns / +0.128 ns (SIGNOFF PASS, 30 checks)
   * - flow func setup / hold
     - +0.588 ns / +0.116 ns
     - +0.431 ns / +0.126 ns
   * - flow shift setup
     - +0.206 ns
     - +0.047 ns
   * - slew, capacitance, fanout
     - sign-off ``electrical`` passes
     - sign-off ``electrical`` passes
   * - cells resized / moved / added
     -
     - 5,051 / 3,148 / 9 (bounds 5,548 / 5,044 / 262)
   * - nets rerouted
     -
     - 7,887 (bound 11,097)
   * - router violations, antennas
     - 0, 0
     - 0, 0

Sign-off's ``frozen`` check keeps logic, pins, pin order and outline, and
``make eco-head`` compares every SRAM's place and orientation with the start
(``reports/check_frozen.txt``, 0 failures). A copy of the ECO DEF with one bank
moved by a row fails that comparison (``make check-frozen-broken``).

What failed on the way
----------------------

* The shift-mode paths from ``rst_core_n`` to ``ring_out_data`` kept only
  +0.001 ns after the swap and the higher wire capacitance, since the flow's
  shift-mode step repairs hold alone. ``eco/eco_shift.tcl`` repairs setup there
  too, with 0.2 ns in hand, which left +0.047 ns in the flow and the
  partition's sign-off at +0.166 ns.
* Sign-off's frozen check reads the start layout with the configuration's LEF
  and Liberty, which as derived lack the six banned cells, so it stopped on
  ``sg13g2_inv_1`` and then reported every swapped cell as removed. The
  configuration now reads the installed kit's views of those six cells alone
  beside the derived kit (``scripts/retired_cells.py``). The ECO layout holds
  none of them (``make eco-banned``).
* The partition's LEF abstract differs from the frozen one only in the
  antenna areas of the pins whose input buffers were resized. ``make
  eco-views-head`` compares the rest and finds no difference.
