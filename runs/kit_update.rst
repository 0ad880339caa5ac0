Kit update: banned cells and wire capacitance
=============================================

After sign-off the foundry bans six cells and raises wire capacitance per unit
length by 12% on Metal1 through TopMetal1. Vias, TopMetal2, the SRAM views and
every resistance stay as installed. ``make kit-eco`` derives the updated views
into ``build/kit_eco`` with ``scripts/derive_kit.py``, from the installed kit
and from the router platform's wire values (``setRC.tcl``) and extraction rules
(``rcx_patterns.rules``). The rules file is byte-identical to the kit's own
OpenRCX rules. Nothing of the kit is committed.

All figures below come from the script at commit e8f21e1, run on core 14.

How the views are derived
-------------------------

The banned cells' MACRO blocks (with the blank line after each) leave the cell
LEF, and their cell groups leave the slow, typical and fast Liberty files. The
Liberty groups are found by brace depth, with comments and strings skipped, and
a removed group must start and end on lines of its own. Everything else stays
byte for byte.

Each of the six layers has both capacitance terms in the technology LEF,
``CAPACITANCE CPERSQDIST`` and ``EDGECAPACITANCE``, and both are scaled. In
``setRC.tcl`` the ``-capacitance`` of ``set_layer_rc`` on Metal1 to Metal5 and
of ``set_wire_rc -signal`` and ``-clock`` is scaled. The file has no TopMetal1
or TopMetal2 line, so OpenROAD takes those two layers from the technology LEF.

The rules number the routing layers from 1 to ``LayerCount 7``, so Metal 6 is
TopMetal1 and Metal 7 is TopMetal2. The script takes this numbering from the
order of routing layers in the technology LEF, and stops if a table's width
differs from that layer's LEF width (Metal 6 tables are 1.64 um wide, Metal 7
tables 2 um). In every OVER, UNDER, DIAGUNDER and OVER-UNDER table of Metal 1 to
Metal 6 a row reads distance, coupling, fringe and resistance, and the coupling
and fringe columns are scaled. The OpenRCX reader takes the first two columns of
a RESOVER table as distances and the fourth as resistance. Their third column
is zero except in the last row, where it repeats the first distance, so these
tables hold no capacitance and are kept.

Values are multiplied exactly in decimal and written in the file's own
notation, so ``3.49E-05`` becomes ``3.9088E-05``. The script writes into a
staging folder, re-reads every output against its installed file and only then
moves it into ``build/kit_eco``. A failed run leaves no derived kit behind.
``build/kit_eco/derive.txt`` lists the input and output checksums, every value
changed and the lines removed.

Capacitance by layer
--------------------

The technology LEF, in pF/um2 for the area term and pF/um for the edge term.

.. list-table::
   :header-rows: 1

   * - Layer
     - CPERSQDIST installed
     - CPERSQDIST derived
     - EDGECAPACITANCE installed
     - EDGECAPACITANCE derived
   * - Metal1
     - 3.49E-05
     - 3.9088E-05
     - 3.16E-05
     - 3.5392E-05
   * - Metal2
     - 1.81E-05
     - 2.0272E-05
     - 4.47E-05
     - 5.0064E-05
   * - Metal3
     - 1.20E-05
     - 1.344E-05
     - 4.48E-05
     - 5.0176E-05
   * - Metal4
     - 8.94E-06
     - 1.00128E-05
     - 4.50E-05
     - 5.04E-05
   * - Metal5
     - 7.13E-06
     - 7.9856E-06
     - 4.37E-05
     - 4.8944E-05
   * - TopMetal1
     - 5.64E-06
     - 6.3168E-06
     - 5.08E-05
     - 5.6896E-05
   * - TopMetal2
     - 3.23E-06
     - 3.23E-06
     - 4.18E-05
     - 4.18E-05

The flow's wire values in pF/um, and one value of the rules for each layer: the
last row of its OVER 0 table (a lone wire over the substrate at the widest
spacing, fringe column, in the file's units). The TopMetal1 and TopMetal2 flow
values are OpenROAD's own from the technology LEF, as ``report_layer_rc``
prints them. "Scaled" counts the nonzero rules values that changed.

.. list-table::
   :header-rows: 1

   * - Layer
     - Flow installed
     - Flow derived
     - Rules installed
     - Rules derived
     - Scaled
   * - Metal1
     - 1e-10
     - 1.12e-10
     - 4.28488e-05
     - 4.7990656e-05
     - 84
   * - Metal2
     - 1.69121E-04
     - 1.8941552E-04
     - 4.0774e-05
     - 4.566688e-05
     - 156
   * - Metal3
     - 1.82832E-04
     - 2.0477184E-04
     - 3.9026e-05
     - 4.370912e-05
     - 195
   * - Metal4
     - 1.66454E-04
     - 1.8642848E-04
     - 3.77386e-05
     - 4.2267232e-05
     - 208
   * - Metal5
     - 8.57431E-05
     - 9.6032272E-05
     - 3.71881e-05
     - 4.1650672e-05
     - 195
   * - TopMetal1
     - 1.11e-04 (LEF)
     - 1.24e-04 (LEF)
     - 4.12681e-05
     - 4.6220272e-05
     - 247
   * - TopMetal2
     - 9.01e-05 (LEF)
     - 9.01e-05 (LEF)
     - 3.07541e-05
     - 3.07541e-05
     - 0

``set_wire_rc -signal`` goes from 1.73072E-04 to 1.9384064E-04 pF/um and
``-clock`` from 1.44812E-04 to 1.6218944E-04. Resistance and via lines are
unchanged.

Cells removed
-------------

Each banned cell has one block in the cell LEF and one group in each Liberty
file. The table gives the lines removed. The cell LEF goes from 84 to 78
masters and each Liberty file from 84 to 78 cells.

.. list-table::
   :header-rows: 1

   * - Cell
     - Cell LEF
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - ``sg13g2_buf_1``
     - 62
     - 114
     - 114
     - 114
   * - ``sg13g2_inv_1``
     - 51
     - 114
     - 114
     - 114
   * - ``sg13g2_ebufn_2``
     - 89
     - 310
     - 310
     - 310
   * - ``sg13g2_ebufn_4``
     - 104
     - 310
     - 310
     - 310
   * - ``sg13g2_ebufn_8``
     - 125
     - 310
     - 310
     - 310
   * - ``sg13g2_dlygate4sd1_1``
     - 76
     - 114
     - 114
     - 114

Bad inputs and outputs
----------------------

``make kit-eco-broken`` first checks the derived kit with ``--check``, then
runs the script on 49 bad files, one for every way the script can stop. Each
bad file is made by a filter from an installed file (a bad input) or from a
derived file (a bad output, read with ``--check``). A run passes only when the
script exits non-zero with the expected message. All 49 passed. Both targets
together took 105 s.

.. list-table::
   :header-rows: 1

   * - File
     - Bad inputs
     - Bad outputs
   * - Cell LEF
     - 2
     - 3
   * - Liberty (typical)
     - 5
     - 3
   * - Technology LEF
     - 6
     - 4
   * - ``setRC.tcl``
     - 5
     - 4
   * - Rules
     - 12
     - 5

The two runs the task names, and two of the output checks::

    kit-eco-broken: cell-lef-without-ebufn_4: stopped as expected, derive_kit: error: build/kit_eco_broken/cell-lef-without-ebufn_4/sg13g2_stdcell.lef: banned cell sg13g2_ebufn_4 not found
    kit-eco-broken: rules-without-metal6: stopped as expected, derive_kit: error: build/kit_eco_broken/rules-without-metal6/rcx_patterns.rules: no capacitance tables for TopMetal1 (Metal 6)
    kit-eco-broken: output-with-installed-cell-lef: stopped as expected, derive_kit: error: build/kit_eco_broken/output-with-installed-cell-lef/sg13g2_stdcell.lef: still holds banned cell sg13g2_buf_1
    kit-eco-broken: output-with-topmetal2-scaled: stopped as expected, derive_kit: error: build/kit_eco_broken/output-with-topmetal2-scaled/rcx_patterns.rules: Metal 7 OVER 0 line 2152 changed, but this table is kept as installed
    kit-eco-broken: 49 bad inputs and outputs, each stopped the script

OpenROAD check
--------------

We read the derived technology LEF, cell LEF and three Liberty files in one
OpenROAD 26Q2 session (``openroad -exit``, in a scratch folder). It found 78
masters and 234 Liberty cells. None of the six banned names was found as a
master or as a Liberty cell, while ``sg13g2_buf_2``, ``sg13g2_inv_2`` and
``sg13g2_dlygate4sd2_1`` were found in all three corners. The layer terms read
back as in the first table. After linking a one-buffer netlist we sourced the
derived ``setRC.tcl``, and ``report_layer_rc`` printed the derived flow values
of the second table. The layout tool read the same views with the same counts.

OpenROAD cannot read the layout tool's database (``6_final.odb``: "incompatible
database schema revision 0.139 > 0.129"). We therefore read the partition's
final DEF, which the same stage writes (``build/erne_head/6_final.def``, SHA-256
``60d6541a138e``), copied to the scratch folder, with the installed technology,
cell and SRAM LEFs. ``extract_parasitics`` ran twice, once with the installed
rules and wire values and once with the derived ones, and we compared the total
capacitance of every net in the two SPEF files. Both runs made 142,947 RC
segments and 216,151 coupling capacitors.

.. list-table::
   :header-rows: 1

   * - Net
     - Layers
     - Installed (pF)
     - Derived (pF)
     - Ratio
   * - ``clk_core``
     - Metal1 to Metal5
     - 0.064702
     - 0.0724662
     - 1.12000
   * - ``clk_ring``
     - Metal1 to Metal5
     - 0.0590694
     - 0.0661577
     - 1.12000
   * - ``hd_data[0]``
     - Metal1 to Metal3
     - 0.00107444
     - 0.00120337
     - 1.12000
   * - ``net2405`` (largest)
     - Metal1 to Metal5
     - 0.17875
     - 0.2002
     - 1.12000
   * - all 26,488 nets
     - up to Metal5
     - 147.479584
     - 165.177133
     - 1.12000

Per net the ratio lies between 1.11999 and 1.12001, which is the rounding of the
six digits that SPEF carries.

Not checked, and open
---------------------

- No signal net of the partition runs above Metal5, so the extraction shows
  +12% on Metal1 to Metal5 only. The scaled TopMetal1 tables and the kept
  TopMetal2 tables are checked by the script, table by table against the
  installed file, but not on a net. Power nets are not extracted.
- Both extraction runs read the installed LEFs, since the layout holds banned
  cells. Extraction with a rules file does not use the LEF capacitance terms.
- The platform's ``setRC.tcl`` gives Metal1 1e-10 pF/um, which its own comment
  says replaced a negative fitted value. The 12% leaves Metal1 at practically
  zero in layout estimates. Extraction reads the rules and is not affected.
- Both routed levels still use banned cells, so the derived cell LEF cannot read
  their DEFs. The counts below are the component lines of each final DEF.
- Sign-off was not run on the derived kit. The SRAM views are used as installed
  and are not part of ``build/kit_eco``.
- The check scripts of the OpenROAD session and the SPEF comparison stayed in
  the scratch folder and are not in the repository.
- The target's own guard against a broken run that writes a derived kit has not
  been seen to fail. Its guards against a filter that changes nothing and a
  failure with another message both fired while the target was written.

.. list-table::
   :header-rows: 1

   * - Cell
     - ``erne_head`` (DEF ``60d6541a138e``)
     - ``erne_top`` (DEF ``67c490100703``)
   * - ``sg13g2_buf_1``
     - 2,072
     - 6,218
   * - ``sg13g2_inv_1``
     - 2,885
     - 3,443
   * - ``sg13g2_ebufn_2``, ``_4``, ``_8``
     - 0
     - 0
   * - ``sg13g2_dlygate4sd1_1``
     - 75
     - 673
