Scratch ECO X1
==============

X1 is a scratch run outside the repository, made to find out whether the
release 1.2 base takes a revision change as a metal-only change. It set the
version field from 0x01 to 0x02 on R8's routed database (commit bab026d,
the database that sign-off S6 judged). Its script and outputs were kept in
a scratch folder and are not part of the project: the locked bench checks
``ID`` = 0x504C5801, so no revision change is kept here, and the ECO
procedure in ``doc/plan.rst`` is what a real change follows.

Steps
-----

In one session of the place and route tool on ``build/pnr/final.odb``:

#. Lift dont_touch from the two cells of bits 0 and 1 and from their nets.
#. Take the unused output of each pair off its single-pin net, and remove
   that net.
#. Move the read net of bit 0 from ``tie_high`` to ``tie_low`` and that of
   bit 1 from ``tie_low`` to ``tie_high``, and set dont_touch again.
#. Start an incremental global route, destroy the wires of the two moved
   nets, end the incremental route, and route in detail.

What it showed
--------------

* The first attempt stopped at the disconnection (``ODB-0370``, then
  ``ODB-0372`` for the unused output's net), because the flow sets the
  pairs and their output nets dont_touch. An ECO must lift that first, as
  step 1 does.
* The detailed router left no violation on wires (the 66 notch pin markers
  of every layout, as before). The COMPONENTS and SPECIALNETS sections of
  the new DEF are the same as R8's, and two nets changed their routing.
* ``scripts/spare_cells.py`` with ``--revision 0x02`` on the new DEF and
  netlist passed: bit 0 reads ``tie_low``, bit 1 ``tie_high``, every pair
  still abuts with one output open, and the spares are untouched.
* Sign-off's ``frozen`` check, in a scratch configuration against R8's
  DEF, passed ports, pins, pin order, outline, placement and base layers
  (0 changes), so the change is metal-only. With Metal1 to Metal5 and
  Via1 to Via4 listed as held layers it failed each of them on the two
  nets: destroying a net's wires makes the router route it again from
  scratch, here on every routing layer, not on Metal1 and Metal2 alone.
  Its figures read ``cells_removed=2`` and ``nets_rerouted=2``; the two
  removed objects were not traced (the COMPONENTS sections are the same).

So the base takes a revision change without a new base layer, and the
pairs and the check work as intended. Keeping the change on Metal1 and
Metal2 needs the nets' other shapes held while the router joins the new
pin, as the ECO procedure now says; that was not tried. No timing, DRC or
LVS run was made on X1.
