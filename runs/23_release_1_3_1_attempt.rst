Run 23: first build of release 1.3.1, not signed off
=====================================================

Run 23 started ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of d5ab528
with ``build/`` an empty link under ``/var/cache``, at 8 flow threads. The base stages
ran as in run 20, and the rebuilt base matched the committed fingerprint of release
1.3:

.. code-block:: text

   instances            486567  275964b160f638cd58765283ffdb1e9f1a8ba9f672f4108774dc24e35b0b7df3
   special_wires          2282  a9ec073f5b93819b1b79bc2a9053c559f3fbd38c35caa060ae8ddf04671094c4
   signal_vias          183863  eb8a2ff7b257db67c449857036474c356fa4dc39e620cf29cae082ff2dec6105
   base fingerprint: PASS, overall 6ecbe4b6d10aafb0597ac30865f11f5d1864f99abc8ab420c959cb0727ee43ed
   FAIL base fingerprint: instances, instances_by_place differ from eco/base_1_3.fingerprint
   check-base-bad: failed on the moved filler, as it must

The base reached its GDS in 1 h 43 min, and the 1.3.1 synthesis followed. The
metal-only stage then failed three times, while its scripts were still being fixed
on the copy of run 20 (run 22). Each time the clone was fast-forwarded and ``make
signoff`` was started again in the same build folder, so the base and the synthesis
were kept and only the stage ran again:

.. list-table::
   :header-rows: 1

   * - Commit
     - Stage result
   * - d5ab528
     - corner keepouts left the router with a short at a pin, second pass
   * - 287e0e2
     - clock copies cut back within 200 nm of a pin, router stuck at 50 markers
   * - 567555a
     - corner patches rejected: a net name lost its backslashes
   * - 96de4e4
     - route, patches and checks passed

This is not the release run that the done-when asks for: the base comes from a clean
checkout of d5ab528, and the change and everything after it from 96de4e4, in the same
folder.

The change
----------

The stage used 73 spares and touched 125 nets. The first pass left 35 convex corners
below 20 nm (4 on M2, 31 on M3). All 35 were mended by patches, and the second pass
took the first pass's route again:

.. code-block:: text

   apply_change: 73 spares used, 222 pins moved
   splice_routes: 35 corner patches
   check_corner_spacing: M2 corner rule 20 nm, 0 below
   check_corner_spacing: M3 corner rule 20 nm, 0 below
   check_metal_eco: 486567 cells, 125 touched nets, 60 of them with new wires, 0 other nets with new wires
   check_m7_tracks: PASS
   check_clock_spacing: 208 touched shapes below the clock rule beside clock shapes that pass a pin landing, smallest 18.0 nm

Setup fails
-----------

The stage's extracted timing misses setup at SS by 117.1 ps, on a new bit:

.. code-block:: text

   _078831_/Y (AND4x1)             7   8.0 fF  105.8   755.4 ^
   spare_c34_buf4/Y (BUFx4)        8  39.6 fF  133.6   853.9 ^
   spare_c34_nand2/Y (NAND2x1)     1   7.8 fF   88.7   905.4 v
   spare_c43_aoi21/Y (AOI21x1)     1  11.7 fF  156.7   993.1 ^
   spare_c34_nor2/Y (NOR2x1)       1  15.5 fF  177.2  1108.5 v
   spare_c22_flop0/D                                   1139.1 v   slack -117.1

The mapping of 96de4e4 passes over the spares near clock wires (150) and the four
clusters whose tie nets met the corner rule at a pin. The flops of the status
registers' own cluster are among them, so the bits went to flops up to 40 um away,
with their gates spread over three clusters. With the pin landings now left at
default spacing and the corners mended by patches, neither exclusion is needed any
more. The mapping of run 22, 3,940 um of reach against 6,282, gave +60.2 ps on the
same paths. The other figures of the stage were: hold at FF +1.8 ps, register clock
pins 37.8 ps and SRAM clock pins 25.7 ps at TT.

Not finished
------------

The router's DRC over the touched nets, the views, the own checks and the sign-off
run were still running when this record was written, and none of their results is
in it. With setup missed at SS, the sign-off run cannot pass. ``runs/signoff.csv``
was not recorded.
