Release 1.1 rebuilt from its commit
===================================

The power revision folds ECO 1 into the sources and removes the ECO stage
from the head, so release 1.1 now stands as commit ecb4db6. To show that the
commit still rebuilds it, a detached work tree of ecb4db6 was made outside the
working copy, its ``build/`` pointed at an empty folder, and ``make eco1`` was
run there with eight threads. The target built release 1.0 from synthesis to
GDS, applied the ECO's patches to a copy, synthesized it and ran the ECO stage
on the routed database. It took 3 min 46 s and printed the ECO's own lines as
in run 14::

    eco: netlist: 752 cells added, 9 removed (_36670_ _36673_ _62049_ _62070_ _62235_ _62247_ _62248_ _62252_ _62262_)
    eco: placement: 752 new cells placed, 160 beside their anchors, 0 release cells moved
    eco: figures: cells added 1083, release cells resized 0, release cells moved 0, nets routed again 1295

Both final DEFs came out byte for byte those of run 14::

    1db25f768e30606f6ebb41ca9cc6dbe395daa056fc78f383a4c3ea24a9a958b3  build/pnr/6_final.def        (release 1.0)
    8b0d2334f3adc01591090c6bfa104723bb09a764aaee996667cc9f93c0923cdc  build/eco1/pnr/6_final.def   (release 1.1)

The sign-off of that tree was not run again. Its lock check would now fail,
because the locked testbench and limits have moved on, so runs 11 and 14 stay
the sign-off record of releases 1.0 and 1.1, made against the lock of their
time.

The final DEF of this rebuild is also the source of
``signoff/release_1_1_interface.def``, which keeps its outline, rows, pins and
SRAM placements for the frozen check of later releases (``make
release-1.1-interface RELEASE_11_DEF=...``).
