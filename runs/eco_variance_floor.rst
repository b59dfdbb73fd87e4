Variance floor by ECO
=====================

Release 1.2 puts a floor of 1 on the result variance of an unflagged layer,
VO = max(1, usat_8((NV x Q + 2^17) >> 18)), because the demapper that reads
the results scales each LLR by the reciprocal of the variance. Release 1.1
returns 0 whenever NV x Q is below 2^17, and on every unflagged layer at a
noise variance of 1/4096 (interface document, Result variance). The change
is made as an ECO on release 1.1's final database (commit 9436804), which
``make`` still rebuilds exactly from the locked RTL, constraints and flow
scripts.

Timing read before the edit
---------------------------

``make eco-timing-read`` (``flow/eco_timing_read.tcl``) times release 1.1's
final layout at SS with the parasitics that sign-off extracts
(``build/flow/views/mud_slow.spef``, equal to sign-off's but for the date
line). Every worst path into ``write_word[31:24]`` starts at
``u_output.half_high[2]`` and runs through the 34-bit add and the
saturation:

.. list-table::
   :header-rows: 1

   * - bit of ``write_word``
     - 24
     - 25
     - 26
     - 27
     - 28
     - 29
     - 30
     - 31
   * - setup slack at SS, ps
     - 160.2
     - 140.5
     - 184.9
     - 138.4
     - 117.6
     - 158.7
     - 158.4
     - 132.2
   * - cells on the path
     - 20
     - 21
     - 20
     - 21
     - 21
     - 21
     - 21
     - 21

The same session then builds the term in the timer alone, with no wire on its
four nets. The worst path into ``write_word[24]`` becomes the one through
bit 28's next state and gains three cells (21 to 24), an OR4 of 47.9 ps, a
NOR2 of 13.1 ps and an OR2 of 22.6 ps, so its slack reads 45.2 ps. The other
seven bits lose 2.8 to 3.9 ps to the added input load. No repair was
foreseen.

The edit
--------

The registers of ``write_word`` keep only QN, so each D pin carries the
next state itself: the variance bit while ``half_valid`` is high, and the
held bit otherwise. ``flow/eco_variance_floor.tcl`` reads
``build/flow/final.odb`` and finds, by query, the D nets of
``write_word[31:25]``, the QN net of ``half_valid`` (its complement) and the
D net of ``write_word[24]``. It adds

::

    D24' = D24 OR NOT (D25 OR ... OR D31 OR NOT half_valid)

as ``eco_floor_low`` and ``eco_floor_high`` (OR4x1, bits 25 to 28 and
29 to 31 with ``half_valid`` low), ``eco_floor_nor`` (NOR2x1) and
``eco_floor_or`` (OR2x2), all LVT and outside the flow's dont_use list, which
bars the xp sizes of the NOR4 that a three-cell form would need. A first edit used
two NOR4xp25 and an AO21x1, three cells with 71.0 ps of estimated slack, and
was dropped for that reason: the four plain cells cost 25.8 ps of the
estimate. While ``half_valid`` is low the term is 0 and bit 0 holds, so the register's next
state equals the patched RTL's in every cycle. The log names the nets it
found:

::

    variance bits 7:1 on _12169_ _12171_ _12173_ _12175_ _12177_ _12179_ _12181_, half_valid low on _09432_
    variance bit 0 on _12166_ into u_output.write_word\[24\]$_DFFE_PP_

Each new cell starts at the mean of the pins that it joins. The 107 fillers
under a window around them are taken out, every existing cell is locked,
and ``detailed_placement`` moves only the new cells, with two free sites on
each side for pin access (a first try without them left three end-of-line
markers between two changed nets at the new cells). The script stops if any
existing cell moved. The four cells stand at (132.03 to 133.38,
82.08 to 83.16) um, beside the results port's registers.

Thirteen nets changed pins: the four new ones, the seven next-state nets of
bits 25 to 31, ``half_valid``'s QN net and bit 24's old next-state net. Their
wires come off, and ``flow/eco_route.tcl`` routes them in a scratch design
read from the edited DEF, in which the other 51,238 nets are special, their
932,451 wire shapes turned into special wiring. Global routing gave 45 um,
and detailed routing ended with no violation in 8 s. ``flow/eco_final.tcl``
then reads the edited database, writes the scratch design's wiring of the
thirteen nets into it path by path as the DEF reader builds it, times the
changed paths, puts 94 fillers back, checks antennas and DRC, and writes the
database, DEF and netlist. ``flow/gds.tcl`` streams the GDS. The four steps
take about a minute together.

A first version rebuilt the final database from the spliced DEF. Its DEF
and GDS were the same to the byte as the present ones, but the database
listed VDD and VSS before the signal ports, so the abstract written from it
listed those pins first, and ``make check-lef`` failed on the order alone.
Writing the wiring into the edited database keeps release 1.1's port order.

Figures
-------

The flow's own timing on the extracted ECO layout, at the 41 endpoints
that the changed nets reach (``reports/eco_changed_paths.txt``):

.. list-table::
   :header-rows: 1

   * - corner
     - setup, ps
     - hold, ps
   * - SS
     - 32.9 (``write_word[24]``)
     - 66.1 (``write_word[16]``)
   * - FF
     - 399.3 (``write_word[24]``)
     - 28.3 (``write_word[16]``)

The whole block at the flow's own timer reads as release 1.1's: setup
23.6 ps at SS, hold 8.0 ps at FF, antennas 0, DRC markers 0.

Equivalence (``make eco-equiv``): the patched RTL's synthesis
(``build/eco/variance_floor/synth/mud.v``, 41 s) is equal to the patched RTL
(``EQUIVALENT (exit 0)``, mode replace), and the ECO's netlist is equal to
that synthesis register by register with ``scan_en`` held at 0
(``EQUIVALENT (exit 0)``, mode strict).

The same table at sign-off's parasitics, from ``make eco-timing-read`` before
the edit and ``make eco-timing-after`` on the ECO's layout (own timer, one
corner a session; ``build/eco/variance_floor/timing/``):

.. list-table::
   :header-rows: 1

   * - paths into
     - SS setup, before / after
     - FF setup, before / after
     - SS hold, before / after
     - FF hold, before / after
   * - ``write_word[24]``
     - 160.2 / 40.0 ps
     - 468.9 / 402.5 ps
     - 95.1 / 118.4 ps
     - 42.8 / 54.4 ps
   * - ``write_word[31:25]``, worst
     - 117.6 / 112.7 ps
     - 452.0 / 449.8 ps
     - 61.0 / 66.0 ps
     - 26.7 / 29.1 ps

The path into ``write_word[24]`` has 24 cells after the edit, against 20
before, and its SS setup slack is 5.2 ps below the estimate with no wire. The
whole block's worst slacks lie elsewhere and do not move. The whole
sign-off run of the ECO's configuration (``signoff run
signoff/mud_eco.toml --record``, out ``build/signoff/eco-record``) ended
SIGNOFF PASS with 29 checks and goals 7 of 7, and its frozen check gave
``cells_added=4 cells_removed=0 cells_resized=0 cells_moved=0
nets_rerouted=13`` with no change in ports, pins, pin order, outline,
placement or clock tree. The release record is ``runs/release_1_2.rst``.

What was not done
-----------------

* No repair was needed, and the script does not repair: a miss at the
  changed endpoints stops it before it writes a database, because a repair
  would add cells and nets that the frozen goals count.
* The flow's ``drt::check_drc`` on the final database took about a second,
  which suggests that it checks less than the whole die. The sign-off
  routing check and the DRC draws of ``runs/release_1_2.rst`` are the
  judges.
