Checks run 2: the top's scale-up pins
=====================================

This run held the top's floorplan to the plan's answer to DR-14 with the
new pin check, and showed the check failing on a bad floorplan. The
floorplan is that of ``make top-cts TOP_CORES=4`` with placeholder slice
views, built from commit df8e740 in a build of its own; the pin
placement (``flow/top/pins.tcl``) does not read the slice views. The
targets were run against that database with its floorplan stage taken
as made::

    make -o top-floorplan top-check-pins top-check-pins-case \
        TOP_PINS_ODB=.../results/asap7/rau_top/base/2_floorplan.odb

Check on the floorplan::

    PASS     pins         1220 scale-up bits, each one pin on the south edge; 0 not
    PASS     layers       on M3, M5, M7; 0 on another layer
    PASS     tracks       centred on a track of their layer; 0 off track
    PASS     column       within the column from 206.496 to 309.744 um; 0 outside
    PASS     alternate    no two pins of a layer on one track or neighbouring tracks (M3 466, M5 467, M7 287); 0 pairs
    PASS     sides        su_req west and su_rsp east of clk at 258.128 um; 0 on the wrong side
    Top pin check: 0 failed

Failing case (``su_rsp_data[1]`` moved onto the M7 track beside
``su_rsp_data[0]``, ``su_req_valid`` to 186.54 um on M5)::

    FAIL     column       within the column from 206.496 to 309.744 um; 1 outside su_req_valid at 186.540 um
    FAIL     alternate    no two pins of a layer on one track or neighbouring tracks (M3 464, M5 468, M7 288); 1 pairs su_rsp_data[0] and su_rsp_data[1] on M7
    The check failed the crowded and the outside pin, as it should

With no database the check prints ``FAIL input no top database
(CHECK_ODB)`` and exits 1, and without ``SLICE_SIZE`` it stops with an
error and exits 1.

Not run here: the two targets inside ``make ci`` (``.ci/run``); they were
added to it in the same commit.
