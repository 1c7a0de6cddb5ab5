Top floorplan: spine width and spare share
==========================================

Two of the top's own checks failed on the layout of run top-4: the spine
measured 12.002 um against the specification's 12 um, and the spare cells
took 3.36% of the cell area against 2 to 3%. Both are fixed in the
floorplan and spare scripts of the top; run top-ir1 of the grid record
was the first layout with both fixes, and top-ir4 the last.

Spine
-----

The floorplan asks for a 11.988 um spine, the 12 um channel snapped to the
site. ``place_macro`` then moves each copy so that its pins meet the top's
tracks: u_slice0 (R0) moved 20 nm east and u_slice1 (MY) 34 nm east, which
opened the spine to 12.002 um::

    MPL-0035 Macro u_slice0 placed. Bounding box (11.988um, 162.000um), (142.148um, 255.960um)
    MPL-0035 Macro u_slice1 placed. Bounding box (154.150um, 162.000um), (284.310um, 255.960um)

``footprint.tcl`` now measures every channel between two partitions after
``place_macro``, from the placed boxes. A partition across a channel wider
than ``FHS_CHANNEL`` is asked for again, nearer by the excess and then by a
further half M3 pitch each time, until its track position fits. The slices
of the east column came to 154.114 um on the first try::

    FLW-0009 Channel from u_slice0 to u_slice1: 11.966 um.
    FLW-0009 Channel from u_slice2 to u_slice3: 11.966 um.

Spares
------

``spares.tcl`` laid groups on a 28 um grid over the whole die and rounded
one copy count for every group. At the top 120 grid points gave 1.51 copies
a group, rounded to 2, so 3.31% at placement and 3.36% in the check. Most
points fell on the partitions and moved to a partition edge, where several
merged: the check counted 80 groups.

The copies of the unit are now spread over all groups, each taking the same
count or one more, so the total comes nearest the share. The grid stays the
default for the partitions. The top names its own sites
(``spare_sites.tcl``): one line of groups along the centre line of each
channel and ring, spaced so that every point of the strip lies within
18.5 um of a site, in blocks of rows at most 4 um wide. The hub group keeps
two copies of its own and is counted in.

.. list-table::
   :header-rows: 1

   * - figure
     - top-0 (top-4 rebuilt)
     - top-ir1
     - top-ir4
   * - widest channel between partitions (``check_floorplan.py``)
     - 12.002 um
     - 11.97 um
     - 11.97 um
   * - spare groups (``check_spares.py``)
     - 80
     - 52
     - 52
   * - spare share
     - 3.36% of 5,301 um2
     - 2.51% of 5,245 um2
     - 2.53% of 5,216 um2
   * - farthest point from a full group
     - 17.1 um
     - 16.6 um
     - 16.4 um

The partitions were built again with the new copy count: the slice came to
2.50% (2.32% on the grid of one count) and gather to 2.43% (2.61%), both
within 15.1 um and 9.0 um of a group.

Not checked: the A1 change scripts against the new group names of the top
(``spare_west_*``, ``spare_middle_*`` and the others in place of
``spare_ROW_COLUMN``); the hub group keeps its names.
