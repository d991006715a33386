r26: off-grid Metal1 pins of the context SRAMs in the top's extra DRC run
=========================================================================

The top's DRC with the deck's extra rules on release 1.2 (``make drc-extra``, r24) failed
``metal1_pin_Offgrid`` with 8,192 markers inside the partitions' context SRAMs, while
release 1.1's top had passed the same 862 rules (r17). Both releases hold exactly the
same SRAM layout, the kit's own, with the same off-grid pins. The difference lies in what
sign-off handed the deck. Release 1.1's run took each partition as a black box, so it
never looked inside a context SRAM. Release 1.2's run opened the partitions because it
started while the partition's own sign-off run was still going.

Release 1.1's top GDS is no longer on disk, so it was rebuilt in a checkout of commit
f5c175a with ``make build/vpt_part/final.gds build/vpt_top/final.gds
build/eco/src/build/vpt_top/final.gds`` (release 1.0's two levels, then the ECO of 1.1
and its GDS), in 18 minutes at four threads. The ECO came out as in r17 and r19: a patch
of 1,296 cells, 637 cells removed, 2,135 cells held on the partition links, setup
+0.122 ns at slow and hold +0.116 ns at fast. ``flow/merge_gds.py`` has not changed
since before f5c175a (last change 91cf0e5), and the merge rules of ``flow/layout.mk``
and ``flow/eco.mk`` give both releases the same inputs: the kit's cell and SRAM GDS files,
and for the top the partition's own ``final.gds``.

What each GDS holds
-------------------

Each GDS below holds the context SRAM as the kit's full layout under its own name, in two
copies a partition. Its 132 cells equal the kit's ``RM_IHPSG13_1P_256x64_c2_bm_bist.gds``
with no difference on any layer (``strmxor``). In the top files 62 of those cells carry
a ``$1`` suffix, because the loop SRAM's cells of the same names differ; the geometry is
unchanged. No file holds an abstract, an empty cell or a changed copy.

============================== ============== ============== ============== ==============
Figure                         1.1 partition  1.2 partition  1.1 top        1.2 top
============================== ============== ============== ============== ==============
context SRAM copies            2              2              8              8
cells under the SRAM           132            132            132            132
XOR against the kit's layout   none           none           none           none
Metal1 pin polygons, one SRAM  10,188         10,188         10,188         10,188
Metal1 pin polygons, all       463,902        434,962        2,714,464      2,599,798
off-grid vertices, all         2,048          2,048          10,240         10,240
  in the context SRAMs         2,048          2,048          8,192          8,192
  in the loop SRAMs            n/a            n/a            2,048          2,048
  elsewhere                    0              0              0              0
============================== ============== ============== ============== ==============

The off-grid vertices are counted on the Metal1 pin layer (8/2), flat and merged, on the
5 nm grid, as the deck's rule takes them. In a context SRAM they all come from one pin
box of the kit's cell ``RM_IHPSG13_1P_BLDRV``, at x = 0.001 um in its own coordinates.
The SRAM places that cell 256 times, so each copy has 256 such boxes of 4 vertices, or
1,024 markers. The
SRAM's Metal1 drawing layer (8/0) has no off-grid vertex. The ring SRAM has no off-grid
pin polygon at all. The counts of 667, 518 and 795 in r24 include pin labels, which the
rule does not read.

What the deck was given
-----------------------

Sign-off writes the GDS that the deck reads as ``drc/checked.gds`` and deletes the black
boxes from it. A kit SRAM placed in the level under check is always a black box. A
hardened partition becomes one only when a run of its own, in which drc and lvs passed
on the same GDS file, is found under ``build/signoff``. The partition's own runs take
all 862 rules, the extra ones included.

=============================== ============== ============== ============ ============= ========
Run (configuration)             partition      context SRAM   top's SRAMs  rules, time   markers
=============================== ============== ============== ============ ============= ========
r17, 1.1 top, extra rules       black box      not seen       black boxes  862, 2,165 s  0
r20, 1.1 partition, whole       checked        black box      n/a          862, 2,586 s  0
r20, 1.1 top from RTL, whole    black box      not seen       black boxes  590, 1,529 s  0
r24, 1.2 partition, whole       checked        black box      n/a          862, 2,258 s  0
r24, 1.2 top, whole             black box      not seen       black boxes  590, 1,280 s  0
r24, 1.2 top, extra rules       checked        checked        black boxes  862, 7,652 s  8,192
=============================== ============== ============== ============ ============= ========

The r20 and r24 rows come from each run's ``report.json`` notes, and for r24 also from
``drc/checked.gds`` in its build. The whole top run notes ``black boxes, not checked
inside: vpt_part (passed in build/signoff/vpt_part/report.json)``, and its checked GDS
has 58 cells, with no partition and no SRAM. The extra run names only the kit's loop and
ring SRAMs as black boxes, and its checked GDS has 210 cells, with the four partitions
and their eight context SRAMs in full. It started three minutes after the partition's
whole run had begun. That run empties its folder first and wrote its report 37 minutes
later, so no passing partition run was there to be found. Release 1.1's extra run came after its
whole sign-off, and its record (r17) states that the partitions and SRAMs were black
boxes, as in the whole run. Its folder is gone, so that row rests on the record and on
its time, which fits a top without its partitions. The off-grid table belongs to the
deck's main rules too (``OFFGRID enabled: true`` in every ``back.log``), so any run that
reaches the context SRAM's layout flags it, with or without the extra rules.

Each of the 8,192 markers of r24 lies inside a context SRAM, 1,024 in each of the eight
copies and none elsewhere. That is the full count of the layout's off-grid vertices, not
a cap of the report.

Proof on a cut
--------------

One context SRAM of ``u_part0`` was cut from each top GDS, at the same place in both
(``strmclip``, 863.92, 220.335 to 1652.4, 343.34 um), and the kit's deck ran its offgrid
table alone on each cut. A third cut, 1.1's with the SRAM cell deleted, stands for what
the deck gets when the SRAM is a black box.

=================================== ============================== =======
Cut                                 ``metal1_pin_Offgrid`` markers time
=================================== ============================== =======
1.1 top, one context SRAM           1,024                          17 s
1.2 top, one context SRAM           1,024                          17 s
1.1 top, the SRAM deleted           0                              2 s
=================================== ============================== =======

What it means
-------------

Release 1.1's DRC result stands for what sign-off checks: the top's own cells and wiring
under all 862 rules (r17), and the partition under all 862 in its own run, with every
kit SRAM a black box at the level that places it. The kit's context SRAM layout was never
read. Release 1.1's GDS holds the same 8,192 off-grid Metal1 pin vertices in it, and an
extra run with the partitions opened would have reported them exactly as release 1.2's
did.

Release 1.2 has no layout fault here. Its partition passed all 862 rules in r24, and the
extra top run, which checked the partitions again in full, found nothing but the kit's
pins. That run failed because of the order of the runs. ``make drc-extra`` depends only
on the top's GDS, and it started before the partition's whole run had passed, so sign-off
checked the partition as a block of the project's own, with the kit's SRAM layout
nested in it. Run after ``make signoff``, as in r17, it should take the partition as a
black box, as r24's whole top run did. Release 1.3 keeps the SRAM and the same make
target, so its extra run will also pass or fail on the order of the runs. Neither the flow nor the design
was changed by this run.

Commands
--------

The layout comparison, the counts (Metal1 pin polygons and off-grid vertices of a cell and
everything below it) and the cut, with ``S=RM_IHPSG13_1P_256x64_c2_bm_bist`` and
``K=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds``::

    strmxor -u -l -ta $S -tb $S $K/$S.gds build/eco/src/build/vpt_top/final.gds
    $PYTHON_EXE -c "import sys, klayout.db as db; l = db.Layout(); l.read(sys.argv[1]); \
      r = db.Region(); r.insert(l.cell(sys.argv[2]).begin_shapes_rec(l.find_layer(8, 2))); \
      print(r.count(), r.merged().grid_check(5, 5).count())" GDS CELL
    strmclip -t vpt_top -x cut -r 863.92,220.335,1652.4,343.34 GDS cut.gds
    klayout -b -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc -rd input=cut.gds \
      -rd report=cut.lyrdb -rd topcell=cut -rd run_mode=flat -rd tables=offgrid \
      -rd no_feol=true -rd no_beol=true

Not checked
-----------

No extra-rule run was repeated on a whole top, in either order, and release 1.1's extra
run could not be read again. That an extra run after the partition's passing run takes
the partition as a black box rests on r17's record, r24's whole top run and the sign-off
help, not on an extra run made that way. The split of the off-grid vertices between the
SRAMs was measured with KLayout's grid check, and the deck itself ran on the three cuts
only.
