Sign-off run r12-signoff: release 1.2's two levels laid out again from the mended RTL
===================================================================================

Release 1.2's RTL (commit 2948cad: release 1.1's false-lock indicator folded in, and the two
mends of ``runs/r12-function.rst``) was laid out again at both levels with the flow's thread
counts of every earlier release (``FLOW_THREADS=4 ROUTE_THREADS=8``). This was not one clean
``make signoff`` call: the build ran as make targets in the checkout while the tests of the two
mends were written beside it, and the sign-off steps ran as make's step recipes (the same
commands and status files), some by hand where a make target would have run a finished step
again. Every database is what ``make`` builds from the release commit, by the content stamps of
its stages; the tile's stages were stamped again at the later commits without a change, and the
top's first timing round is the one of commit 0eed2cd. CI of commit 3560ab4 ran beside the flow
(14 passed, 2,386 s).

Tile
----

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - hold (ps)
     - cells
     - utilization
   * - synthesis
     -
     -
     - 15,384 (release 1.0: 15,264)
     -
   * - placement
     - +18.8
     - -9.6
     - 16,037
     - 63.9%
   * - global route (overflow 0)
     - -0.6
     - +11.7
     - 17,337
     - 67.8%
   * - detailed route (0 violations)
     - +21.9
     - +29.8
     -
     -
   * - final, SS setup and FF hold
     - +18.1
     - +9.0
     - 16,666 logic cells
     - 67.8% (own check)
   * - Vt recovery (4,430 cells swapped)
     - +12.1
     - +9.0
     - RVT 6.4% to 33.0%
     -

Sign-off::

    signoff run signoff/gtr_tile.toml -j 4 --record --out build/signoff/gtr_tile
    SIGNOFF PASS gtr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    signoff run signoff/gtr_tile_vt.toml -j 4 --record --out build/signoff/gtr_tile_vt
    SIGNOFF PASS gtr_tile_vt: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

and then, in runs of their own against the record::

    signoff run signoff/gtr_tile.toml -j 4 --release --out build/signoff/release_gtr_tile
    SIGNOFF PASS gtr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    signoff run signoff/gtr_tile_vt.toml -j 4 --release --out build/signoff/release_gtr_tile_vt
    SIGNOFF PASS gtr_tile_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

Sign-off's figures: setup +18.1 ps at SS (``kp[0]_reg`` to ``loop.combined_term[27]_reg``), hold
+9.4 ps; recovered +12.1 ps and +8.9 ps. Power at TT on the workload 9.11 mW, recovered 8.96 mW.
IR drop 0.27% (VDD). Every port register within 20 ps of the mean (47.05 ps allowed). Mutants 30
of 30 and 18 of 20, coverage 100% of lines and branches, gatesim 24 of 24. The tile is 120
synthesized cells larger than release 1.0's, and its placed utilization of 67.8% is inside the
60 to 68% target, where release 1.1's ECO tile stood at 69.3%.

Top: the first timing round stopped in the router
--------------------------------------------------

The top's base flow ran through detailed route with 0 violations (+20.0 ps, hold +11.6 ps by the
flow's own timing; global route overflow 0). The first timing round then stopped twice in its
incremental detailed route::

    401 cells added or changed
    859 nets rerouted
    [ERROR DRT-1231] Pin gen_tile\[3\].u_buffer.write_pointer\[1\]_reg/SE does not have access point
    Error: eco.tcl, 81 DRT-1231

once with the round as release 1.0 had it, and once with the touched cells kept two sites from
their neighbours in legalization (the cause that release 1.1's ECO found for the same error).
The round now routes every net again from its kept guide (commit 0eed2cd), as release 1.1's ECO
does, which passed that point and ended with 0 violations in 2,848 s; the second round did the
same in 2,611 s (86 hold buffers, 0 violations). Each round takes about 40 minutes longer than an
incremental route would.
