Halling-GTR release 1.1: the functional ECO of the tile
=======================================================

This describes what release 1.1 changes against release 1.0, why, and how the change is put into
the released layout. The function itself is in the specification's section "False-lock indicator
(P10, release 1.1)", its review in ``doc/design_review.rst`` (rows F1 to F11 and N1 to N14), its
tests in ``doc/verification.rst`` ("False-lock cases"), and the run records in
``runs/eco1-model.rst``, ``runs/eco1-function.rst`` and ``runs/eco1-tile.rst``.

From release 1.2 the indicator is part of the RTL and every level is built from it, so this ECO
is no longer built. Its patch, scripts and sign-off configurations are kept in
``eco/release-1.1/`` outside the build and CI, and run at commit f49afa6, where they stand at the
paths named below.

What changed and why
--------------------

Release 1.0 lists one functional weakness: a track whose Mueller and Muller detector sits at the
false lock at half a UI keeps a weight of about 149 at the default threshold, so it adds weight
but no error to every frame, lowers the global loop's gain, and its own residual loop stays where
it is. Release 1.1 adds a false-lock indicator to each track of the tile. It is computed from the
average, the slicer level L and THRESHOLD that the tile already has: a band floor of
``(L * L) >> 4``, a signed count of net in-band samples, and three states (ARMED, MOVED,
WAITING). When the count reaches 128 from ARMED, the indicator sets, the track's weight becomes
zero where it is registered, and the track's phase is moved half a UI later by adding 2^20 to
its residual for eight samples. If the average stays in the band, the phase is moved back and
the indicator clears; 128 net out-of-band samples return it to ARMED. No port, pin, register of
the register map or outline changes.

From the model's lock study (``runs/eco1-model.rst``): weight zero 149 to 254 samples after a
track enters the false lock, lasting true lock 167 to 271 samples after it, no indicator set in
true lock at noise 8 to 32, and a cold start 273 to 586 samples to lock against 1,606 to over
3,000 for release 1.0's model.

How the release is kept apart
-----------------------------

Release 1.0's RTL, model, bench, scripts and databases stay as they are, and ``make`` still
rebuilds and signs them off. The RTL, model and bench change of release 1.1 is one patch,
``eco/eco1.patch``; ``make eco1-src`` applies it to a copy in ``build/eco1/src`` and generates the
bench's cases again with the patched model, and ``make eco1-synth`` synthesizes the patched tile
there with the released synthesis script. That netlist is ``files.synth`` of
``signoff/gtr_tile_eco1.toml``, so sign-off's ``equiv`` proves the ECO's layout netlist against
the patched RTL.

How the ECO is placed and routed
--------------------------------

The ECO starts from the released, Vt-recovered tile (``build/gtr_tile/vt/6_final.odb``) and is
two scripts on it (``flow/eco1.mk``):

1. ``flow/scripts/eco_function_synth.tcl`` synthesizes the patch logic
   ``eco/gtr_tile_eco1_patch.sv`` alone to RVT cells. The synthesized tile has no weight-zero
   net, so the patch sits between the old next-state nets of the registers that it changes and
   their D pins (56 D pins: the weight registers, the weight-zero status, the coast state
   machine's state, count and mode registers, and the head of the residual ring), and reads the
   QN outputs of the registers that the new function needs. Its 80 registers are the indicator's
   rings, the band floor and the loop's move flags.
2. ``flow/scripts/eco_function.tcl`` puts the patch into the routed database:

   - each register output that several patch cells read enters through an input buffer of its
     own, so that an existing net gains one load;
   - new registers become the tile's scan flip-flops, named as the synthesis of the patched RTL
     names them, with the synchronous reset that the RTL puts ahead of each;
   - new cells start at the centre of the existing cells on their nets, are spread by global
     placement with every existing cell fixed, and are legalized in free sites two sites away
     from existing cells; no existing cell moves; fill under a new cell gives way and is
     replaced by fill of its own flavour in the sites that stay free;
   - each new register takes its clock from the leaf net of the nearest existing register on the
     same clock (the ungated clock, or the clock gate of its stage), and its scan enable from
     that register; the new registers of each clock join one scan chain between the nearest
     existing register and the one before it;
   - the patch's paths are repaired (setup and hold) on placement parasitics with only new
     cells sized or buffered;
   - the nets on new cells get new global routes (incremental global route), and every net is
     then detail-routed again from its guide (see below).

3. ``flow/scripts/eco_function_timing.tcl`` repairs the routed database on its extracted
   parasitics at SS and FF by Vt swaps alone, which keep each cell's footprint and wires: faster
   for setup, slower for hold, and back to RVT or LVT where slack allows.

The final stage, the GDS and the views (one session a corner) follow as for release 1.0's
databases. The top of release 1.1 is release 1.0's recovered top, finished again with the ECO
tile's views and streamed with its GDS; its own cells and wires do not change.

Rerouting: the changed nets alone were the aim, and it is missed. An incremental detailed route
of the changed nets stopped on pins of untouched flip-flops near the patch without an access
point (DRT-1231). With the net of that pin routed again too, the route ran to its end with 651
violations that its last 60 iterations did not lower, and with the wires of the 232 signal nets
in those violations taken away as well the next route left the same 651. Routing every net of
the tile again from its kept guide is clean, so the ECO does that (``runs/eco1-tile.rst``).

The frozen figures
------------------

Sign-off's ``frozen`` table of ``gtr_tile_eco1`` keeps ports, placement, pins, pin order and the
outline against the recovered tile; that of ``gtr_top_eco1`` keeps everything against the
recovered top. Figures of the ECO tile (``runs/eco1-tile.rst``, sign-off with ``--record``):

.. list-table::
   :header-rows: 1

   * - figure
     - recovered tile (release 1.0)
     - ECO tile (release 1.1)
   * - cells added
     - 
     - 1,090: 959 patch cells with 80 scan registers, 121 input buffers, 5 setup and 5 hold
       buffers
   * - cells moved, removed
     - 
     - 0, 0 (4,890 fill cells give way)
   * - cells resized
     - 
     - 72, existing cells to another Vt in place
   * - nets rerouted
     - 
     - 8,502, every net (1,318 with changed connections)
   * - setup at SS / FF (sign-off)
     - +16.7 / +328.6 ps
     - +10.1 / +326.4 ps
   * - hold at SS / FF (sign-off)
     - +29.4 / +6.5 ps
     - +34.2 / +10.3 ps
   * - RVT / SLVT share of logic cells (own check)
     - 33.0% / 0.5%
     - 36.8% / 0.8%
   * - leakage at TT (``make vt-report``)
     - 0.0137 mW
     - 0.0143 mW
   * - utilization of the core (own check)
     - 65.7%
     - 69.3%, above the 60 to 68% target (``signoff/pending``)

At the top, nothing of its own changes: frozen passes with every kept item (ports, netlist,
logic, clock tree, placement, base layers, pins, pin order, outline) against the recovered top.
