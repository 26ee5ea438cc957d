Pins against release 1.1
========================

Every signal pin (name, layer, shape and place) of release 1.4's spare base
and ECO 2 and of the 1,250 MHz grade, at both levels, against release 1.1's
final layouts: the ECO 1 bank (``build/eco1/rce_bank/final.def``) and
release 1.1's top (``build/eco1/rce_top/final.def``). The comparison is
sign-off's ``frozen`` check with ``keep = ["ports", "pins", "pin_order",
"outline"]`` (``signoff/pins/LEVEL.toml``, run with ``--only frozen`` and
its own ``--out`` for each layout), and ``scripts/pin_moves.py`` adds the
largest move of a pin box's centre, from tables that ``flow/pin_table.tcl``
writes of both layouts.

Release 1.4's layouts are those of commit 1d18c36, equal to the hashes of
run release-5 (checked with ``sha256sum --check`` before they were copied),
compared by ``make pins-compare PINS_SPARE=... PINS_METAL=...
PINS_OUT=build/compare/pins-1.4``. The grade's are those of run release-5
too. Release 1.4.1's are those of run spare-base-2 and eco2-metal-2, by
``make pins-compare``.

.. code-block:: text

    spare-bank: frozen fail; ports pass (0 changes), pins fail (144 changes), pin_order fail (120 changes), outline pass (0 changes); largest move 10.080 um (ev_data[56]), 0 on another layer, 0 in one layout only
    spare-top: frozen fail; ports pass (0 changes), pins fail (459 changes), pin_order fail (405 changes), outline pass (0 changes); largest move 90.528 um (fb_data[45]), 0 on another layer, 0 in one layout only
    metal-top: frozen fail; ports pass (0 changes), pins fail (459 changes), pin_order fail (405 changes), outline pass (0 changes); largest move 90.528 um (fb_data[45]), 0 on another layer, 0 in one layout only
    grade-bank: frozen fail; ports pass (0 changes), pins fail (147 changes), pin_order fail (128 changes), outline pass (0 changes); largest move 9.600 um (ev_data[58]), 0 on another layer, 0 in one layout only
    grade-top: frozen fail; ports pass (0 changes), pins fail (467 changes), pin_order fail (410 changes), outline pass (0 changes); largest move 90.528 um (fb_data[45]), 0 on another layer, 0 in one layout only

Release 1.4.1, the same comparison:

.. code-block:: text

    spare-bank: frozen pass; ports pass (0 changes), pins pass (0 changes), pin_order pass (0 changes), outline pass (0 changes); largest move 0.000 um (none), 0 on another layer, 0 in one layout only
    spare-top: frozen pass; ports pass (0 changes), pins pass (0 changes), pin_order pass (0 changes), outline pass (0 changes); largest move 0.000 um (none), 0 on another layer, 0 in one layout only
    metal-top: frozen pass; ports pass (0 changes), pins pass (0 changes), pin_order pass (0 changes), outline pass (0 changes); largest move 0.000 um (none), 0 on another layer, 0 in one layout only

.. list-table::
   :header-rows: 1

   * - layout
     - signal pins
     - moved
     - out of order
     - largest move
   * - release 1.4 bank
     - 163
     - 144
     - 120
     - 10.08 um, ``ev_data[56]``
   * - release 1.4 top, spare base and ECO 2
     - 497
     - 459
     - 405
     - 90.53 um, ``fb_data[45]``
   * - grade bank
     - 163
     - 147
     - 128
     - 9.60 um, ``ev_data[58]``
   * - grade top
     - 497
     - 467
     - 410
     - 90.53 um, ``fb_data[45]``
   * - release 1.4.1 bank, top and ECO 2 top
     - 163, 497, 497
     - 0
     - 0
     - 0

Every pin kept its layer and edge, and ports and outlines are release 1.1's
in every layout. ``fb_data[45]`` is one of the event's unread inputs, which
release 1.1's pin placer left at 93.5 um up the west edge and release 1.4's
at 3.0 um; in release 1.4's top ``fb_data[27]`` to ``fb_data[31]``, unread
too, moved as far.
Sign-off's text names the first five pins of each list and counts the rest;
the tables in ``build/pins/`` hold every box.

The pin placer runs with interface regions only, so each layout's places
follow its netlist. Release 1.1's bank keeps release 1.0's pins, since ECO 1
froze them, while the spare base and the grade synthesize the ECO'd RTL
again. The top's scan pins are placed under the bank's, and the rest follow
the top's netlist.

Not run
-------

The derivative of 2,048 flows was not compared: its interface differs from
release 1.1's, and its notes give its own pin table.
