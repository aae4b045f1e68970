Static drop with a given feed
=============================

``make ir-feed`` (``flow/ir_feed.tcl``) repeats the static drop of the
routed block with the power of every instance from the sign-off's power run
and the supply pins fed at chosen points: along their whole length, at both
ends, or at the west end only. The integration notes share the 3% budget out
from the figure with both ends fed. With the sign-off's own feed (every
TopMetal2 pin shape held at the supply along its length) the script read
0.218% on VDD, where the sign-off reads 0.066% for the release layout.

All runs below are on the release layout (``10d6c96``), with the power file
of the release sign-off run (18.247 mW on the workload at the typical corner,
15.206 mA at 1.20 V). The sign-off's ir check was run again on that layout
with ``signoff run signoff/revelstoke_each.toml --only ir --out
build/signoff_ir``. It gave the same figures as the release run, and its
power file was identical to the one that the script reads::

    drop/VDD 0.066167 % (at most 3), 0.794 mV at _41401_ (2094.68, 373.82)
    drop/VSS 0.056917 % (at most 3), 0.683 mV at clkbuf_leaf_11_clk_core_east8984 (2367.8, 506.822)

The script's worst VDD pin lay 5 um from the sign-off's, beside the root
buffers of the gated ``clk_core`` branches, so the two analyses found the same
hot spot and differed in its depth.

Cause
-----

The script read ``12_final.odb``, and the technology layers of that database
do not hold the LEF's resistances. Every stage sources the platform's
``setRC.tcl`` for its timing estimates, and the router keeps those fitted
per-length values in the database's layers as sheet and via resistances. The
grid analysis then takes them as they stand.

.. list-table::
   :header-rows: 1

   * - Layer
     - Technology LEF
     - ``12_final.odb``
   * - Metal1 (ohm a square)
     - 0.135
     - 1.367
   * - Metal2 to Metal5 (ohm a square)
     - 0.103
     - 0.507, 0.309, 0.126, 0.137
   * - TopMetal1, TopMetal2 (ohm a square)
     - 0.021, 0.0145
     - unchanged
   * - Via1 to Via4 (ohm a cut)
     - 20
     - 2
   * - TopVia1, TopVia2 (ohm a cut)
     - 4, 2.2
     - 0.4, 0.22

The local drop at the hot spot runs along the Metal1 rails to the via stacks
under the TopMetal1 straps, so ten times the Metal1 resistance outweighs a
tenth of the via resistance. The sign-off takes the kit's resistances
whatever ``set_layer_rc`` said. Reading ``final.def`` with the technology LEF
gave 0.999 mV, and sourcing ``setRC.tcl`` onto that database brought back
exactly the old 2.612 mV.

The script now reads ``final.def`` with the technology LEF, and its report
prints the resistances that it used::

    # technology LEF resistances (ohm a square, ohm a cut): Metal1 0.135, Via1 20, TopVia2 2.2, TopMetal2 0.0145

Inputs tested
-------------

Each row changes one input of the script and gives the worst VDD drop with
the pins fed along their length. The first five rows start from the old
script on the database, and the rest from the DEF read with the LEF's
resistances.

.. list-table::
   :header-rows: 1

   * - Input
     - Change
     - VDD (mV)
   * - none
     - old script, ``12_final.odb``, a feed point every 30.24 um
     - 2.612
   * - feed
     - a point every 60.48 um, every 1 um, or the pin shapes themselves as
       sources
     - 2.614, 2.612, 2.612
   * - current
     - the total spread over the cells by area
     - 0.251
   * - current
     - the SRAMs' power left out
     - 2.612
   * - grid
     - via resistances halved, routing layers halved, Metal1 alone halved
     - 2.556, 1.357, 1.383
   * - grid
     - ``final.def`` with the technology LEF
     - 0.999
   * - grid
     - the same with ``setRC.tcl`` sourced, with its wire values alone, with
       its via values alone
     - 2.612, 3.405, 0.362
   * - feed
     - a point every 60.48, 15.12, 5 or 1 um, source squares of 0.5 or 30 um,
       or the pin shapes themselves as sources
     - 0.999 to 1.000
   * - current
     - the SRAMs' power left out, the total spread by area, all powers halved
     - 0.995, 0.130, 0.500
   * - supply
     - 1.08 V or 1.32 V in place of 1.20 V (current is power over supply)
     - 1.110, 0.909
   * - corner
     - the slow (125 C) or fast (-40 C) Liberty in place of the typical one,
       same powers and supply
     - 0.999, 0.999
   * - grid
     - via resistances halved or doubled
     - 0.668, 1.606
   * - grid
     - Metal1, Metal2 to Metal5, or TopMetal1 and TopMetal2 halved
     - 0.830, 0.994, 0.977
   * - corner
     - the kit's typical resistances (Metal1 0.110, Metal2 to Metal5 0.088,
       TopMetal1 0.018, TopMetal2 0.011, Via1 to Via4 9, TopVia1 2.2,
       TopVia2 1.1)
     - 0.586
   * - corner
     - the typical wire resistances with the LEF's via resistances
     - 0.932
   * - solver
     - OpenROAD's ``analyze_power_grid`` (26Q2) on the same DEF, LEF, powers
       and feed
     - 1.895

The temperature of the corner moves nothing, because the analysis takes the
layers' resistances as given. The feed along the length is saturated at one
point every 60.48 um, which is the pitch of each net's TopMetal1 straps.

The sign-off's figures for the chip's feeds came from its ir check with
``power.sources`` set to the same points as the script's: the two ends (28
points on each net) or the west ends (14 points) of the pin shapes, each on
TopMetal2. The configurations included ``signoff/revelstoke_each.toml`` and
were kept in the build folder only.

Figures
-------

Worst drop in mV and as a share of 1.20 V.

.. list-table::
   :header-rows: 1

   * - Feed
     - Net
     - Script before
     - Script after
     - Sign-off
     - Sign-off over script after
   * - whole length
     - VDD
     - 2.612 (0.218%)
     - 0.999 (0.083%)
     - 0.794 (0.066%)
     - 0.79
   * - whole length
     - VSS
     - 2.020 (0.168%)
     - 0.799 (0.067%)
     - 0.683 (0.057%)
     - 0.85
   * - both ends
     - VDD
     - 4.565 (0.380%)
     - 2.834 (0.236%)
     - 2.33 (0.194%)
     - 0.82
   * - both ends
     - VSS
     - 3.973 (0.331%)
     - 2.707 (0.226%)
     - 2.21 (0.184%)
     - 0.82
   * - west end
     - VDD
     - 10.453 (0.871%)
     - 8.675 (0.723%)
     - 7.11 (0.592%)
     - 0.82
   * - west end
     - VSS
     - 9.801 (0.817%)
     - 8.384 (0.699%)
     - 6.92 (0.577%)
     - 0.83

With both ends fed, the sign-off's worst VSS pin (``clkbuf_2_0__f__00325_``)
is the script's too. At the sign-off's worst pins the script reads between
1.11 and 1.23 times the sign-off's drop.

What remains
------------

After the fix the script reads about 1.2 times the sign-off's drop for every
feed. The factor is nearly the same whether the drop lies in the Metal1 rails
(whole length) or along 3.1 mm of TopMetal2 (west end), so it acts like 18%
less current or resistance overall rather than a different local model. No
input that the sign-off documents accounts for it. The power file, supply,
corner, layout, LEF resistances and feed points are the same, the feed is
saturated, and the kit's typical resistances change the figures by 0.58 to
0.75 times, unevenly between the feeds. The cause of this remainder was not
found. The script reads the larger drop for the same feed, so its figure
stays the one given to the chip, now 0.24% with both ends fed instead of
0.38%.

Not checked: a feed other than these three, current density (the sign-off
does not judge it), and whether other steps that read a stage database, such
as the extraction of the hand-off SPEF, take resistances from its layers.
The OpenROAD figure was not analysed further.

Feed points a chip strap can reach
----------------------------------

Release 3.2 opens the abstract's TopMetal2 over each supply pin shape and the
strips from its ends to the west and east edges, grown by 2.00 um
(``scripts/lef_supply_openings.py``). A chip strap can therefore join a shape
only at its ends, and ``flow/ir_feed.tcl`` no longer feeds the shapes along
their length. It feeds both ends of every shape (``ends``) or the west end
only (``west``, formerly ``low``), each point a source square as wide as the
shape with its edge on the end of the shape, as before. The report lists
every point by feed, net, end and position::

    # ends: every supply pin shape fed at both ends; west: at its west (south) end only
    feed    net   points   drop mV   drop %  worst pin
    ends    VDD       28     2.432   0.2027  clkbuf_leaf_6_clk_core_west8902,VDD,Metal1,1913.2600,373.7280

The runs read the routed DEFs of release 2.1 (``build/eco``) and of the
compact derivative and the power files of their sign-off runs. The
derivative's faster grade reads its own power file on the same DEF.

.. list-table::
   :header-rows: 1

   * - Layout
     - Feed
     - VDD
     - VSS
   * - release 2.1
     - both ends
     - 2.432 mV (0.203%)
     - 2.136 mV (0.178%)
   * - release 2.1
     - west end
     - 7.033 mV (0.586%)
     - 7.006 mV (0.584%)
   * - derivative, 117.96 MHz
     - both ends
     - 2.299 mV (0.192%)
     - 2.239 mV (0.187%)
   * - derivative, 117.96 MHz
     - west end
     - 7.099 mV (0.592%)
     - 6.599 mV (0.550%)
   * - derivative, 122.88 MHz
     - both ends
     - 2.321 mV (0.193%)
     - 2.276 mV (0.190%)
   * - derivative, 122.88 MHz
     - west end
     - 7.175 mV (0.598%)
     - 6.645 mV (0.554%)

The figures equal the earlier ``ends`` and ``low`` rows to the last digit,
because the points did not move. The whole-length feed remains only as the
sign-off's own figure, a lower bound. The sign-off's ir check with the end
points as sources was not run again.
