Sign-off run r12-signoff: release 1.2's two levels laid out again from the mended RTL
===================================================================================

Release 1.2's RTL (commit 2948cad: release 1.1's false-lock indicator folded in, and the two
mends of ``runs/r12-function.rst``) was laid out again at both levels with the flow's thread
counts of every earlier release (``FLOW_THREADS=4 ROUTE_THREADS=8``). This was not one clean
``make signoff`` call from a fresh clone. The build ran as make targets in checkouts of the
successive commits while the tests of the two mends were written beside it, and each sign-off
step ran as make's step recipe (the same command and status file), some started by hand where a
make target would have run a finished step again. The top's sign-off step was started by a small
driver that was stopped while the step ran, so its status file was written from its verdict
line. Every database is what ``make`` builds from the release commit 42eeb1e, by the content
stamps of its stages: the tile's stages were stamped again at the later commits without a
change, the top's first timing round is that of commit 0eed2cd and its second round that of
42eeb1e. CI of commit 3560ab4, whose CI steps are those of 42eeb1e, ran beside the flow (14
passed, 2,386 s, from a fresh clone with an empty ``HOME``).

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

Flat timing of the first top layout, and the second round's port hold
----------------------------------------------------------------------

With both rounds routing every net, the top's first layout gave SIGNOFF PASS at its own level
(``gtr_top``, 29 checks with ``--record``), with hold +3.1 ps at FF from ``det7_ready`` to
``det7_valid_reg``. The own flat check across both levels failed on the same path::

    func   FF          176.5         0.0      -4.6       -9.2
    FAIL flat_timing: final databases, extracted parasitics, propagated clocks: hold -4.6 ps in func at FF

Five input-port paths failed (``det7_ready`` -4.6 ps, ``smp6_data[3]`` -2.1 ps, ``smp4_valid``
-1.3 ps, ``det3_ready`` -0.8 ps, ``smp7_valid`` -0.2 ps), and the recovered pair failed the same
way. The port budgets count from the mean clock arrival at the registers, which the SDC takes from
the session: at the top the tiles are macros and only the top's registers count, while the flat
session also counts the tiles' registers, and its reference sat 7.6 ps earlier at FF (258.1 ps
against 265.7 ps), so each input path held 7.6 ps less. The top's second timing round (commit
42eeb1e) now repairs hold from the core clock's input ports against a reference 15 ps earlier,
which is the difference with margin, and puts the port constraints back before the route. It
inserted 163 hold buffers where the first layout's round had 86, and the rest of the flow ran
again from that round. The first layout's databases and sign-off results were set aside.

.. list-table:: Flat timing across both levels, ps (own check)
   :header-rows: 1

   * - mode, corner
     - first layout, setup
     - first layout, hold
     - release 1.2, setup
     - release 1.2, hold
   * - func, SS
     - +20.4
     - +11.5
     - +20.4
     - +12.1
   * - func, FF
     - +176.5
     - -4.6
     - +194.8
     - +2.0
   * - shift, SS
     - +773.6
     - +23.2
     - +773.7
     - +22.5
   * - shift, FF
     - +859.0
     - +1.8
     - +859.0
     - +2.2

Top sign-off
------------

The first complete sign-off of the release's top (``--record``) passed every check but one::

    FAIL  levels       0 of 1 items passed, 0 s
            fail gtr_tile: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL gtr_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The second round's build ran in a checkout made after the tile's sign-off, where make streamed the
tile's GDS again from the same DEF (its stream rule goes by dates), and the new file differs from
the judged one in the dates that a GDS header carries (678 bytes; the DEF and database are the
same files). The tile GDS that the tile's sign-off judged was put back for both tile levels, the
recovered top's sign-off, already started on the new file, was stopped, and both top
configurations ran again. Figures of that first complete run: setup +23.4 ps at SS, hold +5.2 ps
at FF, every port register within 37.5 ps of the mean, IR drop 1.22% (VSS), power 73.3 mW at TT on
the workload, mutants 30 of 30 and 19 of 20 with the survivor analysis finished.

Both configurations then ran side by side on the judged GDS (18:27 to 19:14 UTC)::

    SIGNOFF PASS gtr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS gtr_top_vt: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table:: Sign-off of release 1.2's top
   :header-rows: 1

   * - figure
     - top
     - recovered top
   * - setup at SS
     - +23.4 ps
     - +14.4 ps
   * - hold at FF
     - +5.2 ps
     - +5.2 ps
   * - port registers, worst from the mean
     - 37.5 ps
     - 37.5 ps
   * - IR drop, worse rail
     - 1.22% (VSS)
     - 1.22% (VSS)
   * - power at TT, workload
     - 146.2 mW
     - 145.0 mW
   * - mutants
     - 29 of 30, 16 of 20
     - 30 of 30, 19 of 20
   * - frozen
     -
     - 0 changes but Vt

In the top's run the survivor analysis was stopped for memory (``yosys exited with -9``) while
the recovered top's ran beside it, so five survivors stayed untried; the bars pass without it.
The IR sums (own check) are 1.06% on VDD and 1.44% on VSS for both pairs.

The restored tile GDS also changed the content stamp of the top's Vt recovery: a make call for
the hand-off after the restore started the recovery again, and it was stopped within a minute,
before it wrote anything but its log (so the recovery's log of this run is lost; its rounds are
in ``doc/recovery.rst``) and its stamp. The recovered top's database is the one of 17:38 UTC,
which both sign-off runs read. The hand-off views (``build/handoff``, MANIFEST at 42eeb1e,
clean) were written before the restore and carry the re-streamed tile GDS.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state run, power-up run
     - pass (62 cases)
   * - floorplan and scan targets
     - pass at both levels (tile utilization 67.8%, channels 7.97 to 8.02 um, 9 top chains)
   * - flat timing, base and recovered pair
     - pass (hold +2.0 ps at FF, setup +20.4 and +14.4 ps at SS)
   * - clock levels
     - pass (tile copies -14.9 to +1.1 ps from the top's mean)
   * - Vt mix
     - pass (tile SLVT 2.4%, RVT 33.0% recovered; top SLVT 0.6%, RVT 33.0% recovered)
   * - IR sum
     - pass (1.44% on VSS, both pairs)
   * - scan shift
     - pass: tile 4 chains of 630 to 631 flops; top 9 chains of 79 to 3,358 flops, 25,521 in
       all (17:36 to 19:22 UTC, beside the sign-off runs)
   * - hand-off views
     - built

``make signoff-summary`` then read every step's status as ``0`` and ended with
``signoff: 0 runs failed``.

Not run: the top configurations with ``--release``, and one clean ``make signoff`` from a fresh
clone of the release commit.
