Integration notes
=================

Hayle-STC is delivered as one hardened top, ``hayle_stc``, that contains four
copies of the hardened partition ``stc_channel``. The chip sees only the top.

Hand-off views
--------------

``make views`` writes the views of both levels from their routed layouts into
``build/hayle_stc/views`` and ``build/stc_channel/views``. None of them is kept
in the repository. The tables of figures on this page were measured on the
layouts of run 007 (release 1.0) unless they name another run. Run 012
(release 1.1) ran the same checks on the new layouts of both grades: the
standalone SDCs agree with sign-off in all 300 path groups of each grade
(largest difference 0.0 ps), the abstracts and pin orders pass, and the
Liberty views agree with the routed timing within 13.5 ps at 1.25 GHz and
within 15 ps at 1.12 GHz but for the top's rising ``apb_wdata[0]`` setup arc
at SS, which the view gives 16.2 ps larger than the layout (Timing models).

.. list-table::
   :header-rows: 1
   :widths: 28 11 17 44

   * - File
     - Level
     - Corners, modes
     - How it is made
   * - ``<level>.gds``
     - both
     -
     - GDS of the final stage. The top's has the partition's GDS and the SRAM
       abstracts merged in.
   * - ``<level>.lef``
     - both
     -
     - the router's abstract of the final database, the top's clipped to its
       outline (see Abstracts)
   * - ``<level>_slow.lib``, ``<level>_typical.lib``, ``<level>_fast.lib``
     - both
     - SS, TT, FF, functional mode
     - ``write_timing_model`` on the routed database and the parasitics that
       the level's sign-off run extracted, in one session for each corner,
       from ``func.sdc`` without its ``set_driving_cell`` lines
   * - ``<level>.v``
     - both
     -
     - routed netlist
   * - ``<level>.spef``
     - both
     - every corner
     - the flow's own extraction of the routed level (ASAP7 has one set of RC
       rules)
   * - ``func.sdc``
     - both
     - functional mode
     - the functional constraints as the router reads them on the routed
       level, with the port budgets counted from the clock edge at the pin.
       The Liberty views are timed from it, and it is not meant for the chip.
   * - ``<level>_<mode>_<corner>.sdc``
     - both
     - functional and shift mode, each at SS, FF and TT
     - standalone constraints of each mode and corner (see Constraints),
       written by ``scripts/standalone_sdc.sh`` from the sign-off run of the
       routed layout
   * - ``<level>_pins.csv``
     - both
     -
     - pin order, written from the routed DEF by
       ``flow/scripts/write_pin_order.tcl`` (see Pins)

The source constraints in ``constraints/`` (each mode's file read ahead of the
level's own) count the port budgets from the mean clock arrival at the port
registers through the sign-off command's SDC helper, so they need that command
installed. The standalone files carry the budgets as numbers instead.

Constraints
~~~~~~~~~~~

Each standalone SDC can be read by a timing tool with nothing else. It holds
the clocks, their uncertainty, the case analysis of its mode, every port
budget as a plain number, the driving cells, the loads, the derates and every
timing exception with the reason from the source constraints above it. It
sources nothing and names no path. A port budget that the source constraints
count from the mean clock arrival at the port registers is written with that
arrival added, the ``-max`` delays with the late arrival and the ``-min``
delays with the early arrival at the file's own corner. The header lists the
register and arrival behind each clock's budgets.

There is one file for each mode and corner (``hayle_stc_func_SS.sdc``,
``hayle_stc_func_FF.sdc`` and so on), because the clock arrives at a different
time at each corner. At the top, for example, the reference register of the
functional ``cclk`` budgets sees the clock 430.7 ps late at SS and 267.8 ps
late at FF, so that the SS file read at FF would shift every ``cclk`` budget by
163 ps. Each corner must therefore be timed with its own file. The
sign-off run supplies the layout database, Liberty, parasitics and constraint
files of each mode and corner, and ``make views`` takes them from the level's
run under ``build/signoff``.

``scripts/sdc_correlation.tcl`` reads each written SDC alone with the sign-off
run's netlist, Liberty and parasitics of the file's corner, and compares the
worst setup slack and the worst hold slack of every path group with the
sign-off run's own reports at that corner. It fails on a difference over 5 ps,
on a missing group, file or report, and on any command that differs from the
constraints as sign-off read them other than the port budgets' numbers.
``make views`` keeps the SDCs only if this passes for every mode and corner,
and ``make check-standalone-sdc`` runs it again on the views. The cases in
``tests/cases/standalone_sdc_faults`` make it fail: a budget 50 ps late, an
exception left out, and the partition's functional SS file read at FF. On the
layouts of run 007, with the sign-off runs of them:

.. list-table::
   :header-rows: 1
   :widths: 16 10 46 28

   * - Level
     - Mode
     - Path groups compared (setup and hold at SS, FF and TT)
     - Largest difference
   * - ``stc_channel``
     - func
     - ``cclk``, ``lclk_0`` to ``lclk_3``, asynchronous, path delay
     - 0.0 ps at every corner
   * - ``stc_channel``
     - shift
     - ``cclk``, ``lclk_0`` to ``lclk_3``, path delay
     - 0.0 ps at every corner
   * - ``hayle_stc``
     - func
     - ``cclk``, ``lclk_0`` to ``lclk_15``, ``pclk``, asynchronous, path
       delay
     - 0.0 ps at every corner
   * - ``hayle_stc``
     - shift
     - ``cclk``, ``lclk_0`` to ``lclk_15``, ``pclk``, path delay
     - 0.0 ps at every corner

That is 72 comparisons in the partition and 228 in the top. For example the
top's functional ``cclk`` setup reads +42.6 ps at SS and +216.0 ps at FF, and
its hold +32.7 ps at SS and +12.4 ps at FF, each as in sign-off. The
partition's functional SS file read at FF, the third planted case, gives a
``cclk`` setup of +149.2 ps against sign-off's +217.0 ps and a hold of -3.5 ps
against +14.5 ps, so the check fails on it.

Abstracts
~~~~~~~~~

Each abstract has every signal pin with its rectangle where the routed DEF has
it, and VDD and VSS on the straps where the power grid puts its pins (M5 in the
partition, M9 in the top), together with the ends of the rails and horizontal
straps on the west and east edges. Every layer that the level uses (M1 to M5
in the partition, M1 to M9 in the top, and the threshold-voltage layers) is
obstructed over the whole outline. A chip router therefore reaches a pin only
in the pin's own layer from outside the outline, or by a via from a layer that
the abstract leaves open.

The router's abstract draws each obstruction over the bounding box of all
shapes, and the rails and straps stick out of the outline, so the obstructions
of the top reach 9 nm past its south edge and 23 nm past its north edge. In a
trial outside the repository we placed the top on the routing grid of a small
test chip and routed three of its pins with OpenROAD's detailed router. With the
abstract as the router writes it, the detailed router found no access point for
``lane_d[0]``, because M5 is closed from the south and M6 above the pin is
obstructed too. The views check below finds the same for every south and north
pin (392 of them). With the obstructions clipped to the outline, ``lane_d[0]``,
``out_data[0]`` and ``apb_wdata[0]`` routed without a violation.
``make views`` therefore clips the top's obstructions to its outline. The
partition's abstract overhangs by 23 nm at both edges and is left as the top was
built against it, because the top reaches every partition pin by a via from M6,
which that abstract leaves open.

``scripts/check_views.tcl`` reads each level's abstract and pin order with its
routed DEF and flow settings. It fails on a pin that is missing from the
abstract, has no shape there or a shape away from the layout's, on a missing
supply pin or supply strap on the grid's pin layer, on a routing layer up to the
level's top routing layer without obstruction, on a pin that the abstract leaves
no way into, and on a pin order that disagrees with the DEF. Both levels pass
(256 signal pins and 946 pin shapes in the partition, 596 and 1118 in the top).
The top's abstract as the router writes it fails, with 392 pins closed in. The
cases in ``tests/cases/views_faults`` show the check failing on each kind of
fault.

Timing models
~~~~~~~~~~~~~

``scripts/check_model_arcs.tcl`` compares a few arcs of each interface in the
slow and fast Liberty views with the routed level's own timing at the same
corner. It times the routed netlist (``build/<level>/final/6_final.v``) with the
parasitics that sign-off extracted in run 007 at SS or FF, the cell libraries of
the corner and, for the top, the partition's view of that corner. The
constraints are the functional ones, read as sign-off reads them (with
``::clock_tree_built`` set and the sign-off command's SDC helper, which they
source).

The layout value follows the model's own definition. For a setup arc it is the
largest, over every register that the pin reaches, of the data delay less the
clock latency plus the setup time, and for a hold arc the largest of the clock
latency less the data delay plus the hold time. Both delays count from the
pins, so the driving cells in the constraints drop out. A clock-to-output arc is
the arrival at the pin less the clock's arrival at its own pin, into the 10 fF
load. The view's table is read at the slews that the layout has at the two pins,
and at the 10 fF plus the pin's own capacitance.

The views' setup and hold values already carry the constraints' 5% derates,
while their clock-to-output values do not, and a chip's timing derates those
like any cell delay. We found this by timing the top the way its views are
written (the flow's own extraction and ideal input edges): the setup and hold
values then match the layout with derates, and the clock-to-output values the
layout without them, within 1 ps at SS except the rising ``apb_wdata[0]``
setup arc (9 ps). The check therefore holds each input arc to the layout with
derates and each output arc to the layout without them. It fails on a
difference over 15 ps, which takes the differences below and still catches a
view that counts the clock port's driving cell (about 25 ps) or one of another
corner. For example, ``out_data[0]`` at SS reads 603.4 ps (late, rising) in the
view, and 1.05 times that is 633.6 ps, against 639.6 ps as sign-off times it.

The tables give the worse of the rising and falling data for each arc, in ps.
A positive difference means the view gives the larger value. The differences of
lane 15 of the top and lane 3 of the partition are within 0.7 ps of lane 0's.
The top's lane arcs run into the partition's view, so they are estimates. None
of the arcs passes through an SRAM, so none rests on the SRAMs' typical-only
view. ``make check-views`` and ``make check-model-arcs`` run both checks on the
views of both levels.

.. csv-table:: ``hayle_stc`` (ps)
   :header: "Pin", "Clock", "Arc", "SS view", "SS layout", "SS diff.", "FF view", "FF layout", "FF diff."
   :widths: 18 9 20 8 8 7 8 8 7

   "``lane_d[0]`` (estimate)", "``lclk[0]``", "setup, rising edge", "19.5", "17.2", "+2.2", "4.9", "2.9", "+2.0"
   "``lane_d[0]`` (estimate)", "``lclk[0]``", "setup, falling edge", "-16.0", "-18.2", "+2.2", "-7.6", "-9.5", "+2.0"
   "``lane_d[0]`` (estimate)", "``lclk[0]``", "hold, rising edge", "32.2", "34.0", "-1.8", "22.4", "24.0", "-1.6"
   "``lane_d[0]`` (estimate)", "``lclk[0]``", "hold, falling edge", "67.5", "69.2", "-1.8", "36.5", "38.1", "-1.6"
   "``servo_offset[0]``", "``cclk``", "setup, rising edge", "-137.5", "-147.2", "+9.7", "-112.1", "-119.4", "+7.3"
   "``servo_offset[0]``", "``cclk``", "hold, rising edge", "237.7", "248.2", "-10.6", "168.8", "176.4", "-7.6"
   "``frame_ref``", "``cclk``", "setup, rising edge", "-132.0", "-140.5", "+8.5", "-107.4", "-114.1", "+6.7"
   "``frame_ref``", "``cclk``", "hold, rising edge", "230.7", "240.1", "-9.4", "163.8", "170.8", "-7.1"
   "``apb_wdata[0]``", "``pclk``", "setup, rising edge", "226.7", "217.6", "+9.1", "103.1", "105.5", "-2.4"
   "``apb_wdata[0]``", "``pclk``", "hold, rising edge", "-94.8", "-98.6", "+3.8", "-29.9", "-34.8", "+4.9"
   "``scan_in[32]``", "``cclk``", "setup, rising edge", "-152.0", "-161.1", "+9.1", "-117.2", "-124.1", "+6.8"
   "``scan_in[32]``", "``cclk``", "hold, rising edge", "243.1", "252.9", "-9.8", "170.3", "177.5", "-7.2"
   "``out_data[0]``", "``cclk``", "clock to output, late", "598.6", "604.5", "-5.9", "340.3", "345.7", "-5.4"
   "``out_data[0]``", "``cclk``", "clock to output, early", "575.8", "582.3", "-6.5", "328.5", "334.6", "-6.1"
   "``servo_ready``", "``cclk``", "clock to output, late", "639.6", "644.8", "-5.2", "372.9", "378.1", "-5.2"
   "``servo_ready``", "``cclk``", "clock to output, early", "615.5", "621.4", "-5.9", "360.1", "365.9", "-5.8"
   "``apb_rdata[0]``", "``pclk``", "clock to output, late", "372.8", "360.6", "+12.2", "185.9", "176.9", "+9.0"
   "``apb_rdata[0]``", "``pclk``", "clock to output, early", "356.3", "344.9", "+11.4", "178.7", "170.5", "+8.2"
   "``scan_out[32]``", "``cclk``", "clock to output, late", "574.2", "580.4", "-6.2", "328.4", "334.1", "-5.7"
   "``scan_out[32]``", "``cclk``", "clock to output, early", "554.3", "561.3", "-7.1", "318.3", "324.6", "-6.3"

.. csv-table:: ``stc_channel`` (ps)
   :header: "Pin", "Clock", "Arc", "SS view", "SS layout", "SS diff.", "FF view", "FF layout", "FF diff."
   :widths: 18 9 20 8 8 7 8 8 7

   "``lane_d[0]``", "``lclk[0]``", "setup, rising edge", "-46.9", "-45.2", "-1.7", "-29.2", "-28.1", "-1.1"
   "``lane_d[0]``", "``lclk[0]``", "setup, falling edge", "-82.3", "-80.9", "-1.4", "-41.7", "-40.6", "-1.1"
   "``lane_d[0]``", "``lclk[0]``", "hold, rising edge", "106.7", "104.7", "+2.0", "60.0", "58.5", "+1.5"
   "``lane_d[0]``", "``lclk[0]``", "hold, falling edge", "126.8", "125.1", "+1.7", "67.0", "65.5", "+1.5"
   "``wl_data[0]``", "``cclk``", "setup, rising edge", "7.2", "9.0", "-1.9", "-10.3", "-9.5", "-0.8"
   "``wl_data[0]``", "``cclk``", "hold, rising edge", "52.9", "50.9", "+2.0", "46.8", "45.8", "+1.0"
   "``frame_slot[0]``", "``cclk``", "setup, rising edge", "12.7", "13.6", "-1.0", "-9.9", "-9.3", "-0.7"
   "``frame_slot[0]``", "``cclk``", "hold, rising edge", "48.0", "46.7", "+1.3", "42.3", "41.4", "+0.9"
   "``scan_in[0]``", "``cclk``", "setup, rising edge", "15.9", "15.2", "+0.7", "-7.0", "-7.3", "+0.3"
   "``scan_in[0]``", "``cclk``", "hold, rising edge", "44.2", "44.7", "-0.4", "35.2", "35.3", "-0.1"
   "``out_data[0]``", "``cclk``", "clock to output, late", "345.6", "337.6", "+8.0", "179.9", "175.8", "+4.0"
   "``out_data[0]``", "``cclk``", "clock to output, early", "328.4", "320.3", "+8.1", "172.2", "168.3", "+3.9"
   "``lane_phase[0]``", "``cclk``", "clock to output, late", "292.6", "289.1", "+3.5", "159.3", "157.5", "+1.8"
   "``lane_phase[0]``", "``cclk``", "clock to output, early", "274.6", "271.2", "+3.3", "151.0", "149.4", "+1.6"
   "``cap_data[0]``", "``cclk``", "clock to output, late", "284.5", "281.8", "+2.7", "154.1", "152.7", "+1.4"
   "``cap_data[0]``", "``cclk``", "clock to output, early", "267.4", "265.0", "+2.5", "146.2", "145.0", "+1.2"
   "``scan_out[0]``", "``cclk``", "clock to output, late", "380.5", "371.6", "+9.0", "191.4", "187.7", "+3.6"
   "``scan_out[0]``", "``cclk``", "clock to output, early", "361.0", "352.5", "+8.5", "182.8", "179.3", "+3.4"


All 184 comparisons (both levels, both corners, rising and falling data) are
within 15 ps, the largest being 12.2 ps, so the check passes on both levels at
both corners. Most of what is left comes from the parasitics, since the views
are timed on the flow's own extraction. With that extraction in place of
sign-off's, the top's ``cclk`` arcs agree within 0.7 ps. Against sign-off's,
the top's views read hold at the ``cclk`` inputs (``servo_offset``,
``frame_ref``, ``scan_in``) up to 10.6 ps short at SS and 7.6 ps at FF, and the
late ``cclk`` outputs up to 6.2 ps early. The ``pclk`` arcs add up to 8 ps from
reading the table between its 40 and 80 ps slew points, because the driving
cell gives ``pclk`` 54 to 56 ps at the pin. The early ``apb_rdata[0]`` is
11.4 ps late in the view at SS and 8.2 ps at FF. The chip should therefore keep
11 ps of hold margin at the ``cclk`` inputs and on the APB read data. In run
012 the ``pclk`` arcs of the 1.12 GHz top grew further: the rising
``apb_wdata[0]`` setup arc reads 235.9 ps in the slow view against 219.7 ps
in the layout, so the view asks 16.2 ps more setup time than the layout
needs. The
partition's early outputs are up to 8.5 ps late in its view at SS and 3.9 ps at
FF, which the top's timing with that view does not see. The flat timing of the
top with the partition's netlist covers those paths.

Since run 019 the top's Liberty views are written a second time by
``make views``, on the parasitics that the top's sign-off run extracted at
each corner, once that run is seen to have judged the same DEF. Since
release 1.4 the partition's are too (``make partition-liberty``), and
``make signoff`` writes them before the tops are signed off, so that the top
is judged against the partition views that are handed off. The top is still
laid out against the partition's views on the flow's extraction, which come
before any sign-off run. On the release 1.4 layouts (run 021) the top's
setup and hold at sign-off did not move between the two, and the top's
standalone SDC agrees with sign-off in all 228 path groups within 0.0 ps. On the release 1.3 layouts of run 019, with
the views written on the flow's extraction, the 1.25 GHz top's slow view
gave ``apb_rdata[0]``'s ``pclk`` clock-to-output 16.3 ps above the layout,
over the check's 15 ps: the path leaves its register through the port
buffer and four repair buffers, which the flow's extraction reads 8 ps
longer than sign-off's. On sign-off's parasitics the top's arcs agree with
the layout within 8.0 ps at SS and 7.3 ps at FF at 1.25 GHz, the largest
being ``apb_rdata[0]``, which the table puts about 8 ps late, as above.

Pins
----

The pin order of each level is in ``<level>_pins.csv`` beside its views. Its
first line names the script and DEF that wrote it, and its columns are:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Column
     - Contents
   * - ``pin``
     - port name, bus bits as ``name[index]``
   * - ``direction``, ``use``
     - input, output or inout, and signal, power or ground
   * - ``edge``
     - N, S, E or W for a shape on that edge, NS for a supply strap that runs
       across the block from the south edge to the north edge (WE likewise)
   * - ``layer``
     - metal layer of the shape
   * - ``x_um``, ``y_um``
     - centre of the shape in um, from the lower left corner of the outline
   * - ``order``
     - position along the edge, west to east on the south and north edges and
       for the NS straps, south to north on the west and east edges, counted
       apart for signals and supplies

There is a row for each shape, so a supply pin has one for each strap and each
rail end. A rail end in a corner is listed on the west or east edge, where the
rail ends. The floorplan check in CI holds the pin sides, and the views check
holds each file to its DEF.

The top (355.968 x 95.04 um) has its pins on three edges:

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 74

   * - Edge
     - Layer
     - Pins
     - Order
   * - south
     - M5
     - 304
     - lanes 0 to 15 from west to east, lane ``n`` straight below the lane
       pins of partition ``n/4`` (lane 0 from x = 6.204 to 13.116 um, lane 15
       from 331.164 to 338.076 um). Each lane runs ``lane_d[18n]`` to
       ``lane_d[18n+8]``, ``lclk[n]``, then ``lane_d[18n+9]`` to
       ``lane_d[18n+17]``, mostly at 0.384 um pitch, so the lane clock is the
       tenth of its 19 pins (``lclk[0]`` at 9.660 um).
   * - north
     - M5
     - 88
     - combiners 0 to 7 from west to east, so the tracks are in order. Each
       group is ``out_valid[g]``, ``out_tag[2g]``, ``out_tag[2g+1]``, then
       ``out_data[8g]`` to ``out_data[8g+7]``, above the partition pins that
       feed it. Combiner ``2p`` sits over the west end of partition ``p`` and
       ``2p+1`` over its east end (combiner 0 from 1.644 to 13.404 um,
       combiner 7 ending at 342.732 um).
   * - west
     - M4
     - 204
     - only on the strip, from y = 48.732 to 93.948 um, with ``cclk`` in its
       middle at 71.292 um. Below it, from south to north: ``apb_prot[2:0]``,
       ``apb_strb[3:0]``, ``apb_addr[15:0]``, ``apb_write``, ``apb_enable``,
       ``apb_sel``, ``servo_tilt[9:0]``, ``servo_offset[11:0]``,
       ``servo_ready``, ``servo_valid``, ``frame_ref``, ``lrst_n``, ``prst_n``,
       ``crst_n``, ``pclk``, every bus with its high bit first. Above it, from
       south to north: ``apb_wdata[0:31]``, ``apb_rdata[0:31]``,
       ``apb_ready``, ``apb_slverr``, ``test_mode``, ``scan_en``,
       ``scan_in[0:39]``, ``scan_out[0:39]``, every bus with its low bit first.
   * - east
     -
     - 0
     - only the ends of supply rails and straps

Power enters on 34 M9 straps that cross the whole block, each 1.6 um wide, 17
for VDD at x = 7.2 + 21.6k um and 17 for VSS at x = 4.0 + 21.6k um. The ends of
the M8 and M6 straps and of the M1 and M2 rails are pins on the west and east
edges too.

The partition (77.328 x 44.28 um) has its signal pins on the south and north
edges, all on M5:

.. list-table::
   :header-rows: 1
   :widths: 10 8 82

   * - Edge
     - Pins
     - Order
   * - south
     - 76
     - lanes 0 to 3 from west to east, each centred on its quarter of the
       edge, in the same order as the top's lanes
   * - north
     - 180
     - from west to east: combiner 0 (``out_valid[0]``, ``out_tag[0:1]``,
       ``out_data[0:7]``), then ``rst_n``, ``lrst_n``, ``frame_slot``,
       ``lane_offset``, ``lane_offset_valid``, ``lane_phase``,
       ``lane_aligned``, ``lane_err``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``, then ``cclk`` in the middle at
       x = 38.652 um, then ``w_switch``, ``wl_valid``, ``wl_track``,
       ``wl_data``, ``cap_en``, ``cap_track``, ``cap_valid``, ``cap_data``,
       and combiner 1 at the east end (``out_valid[1]``, ``out_tag[2:3]``,
       ``out_data[8:15]``). Every bus runs from its low bit, except that
       ``cap_track[2]`` stands west of ``cap_track[1]``, because each pin takes
       the free track nearest its share of the span.

VDD and VSS run on 15 M5 straps each, 0.12 um wide at a 5.4 um pitch (VSS at
x = 1.2 + 5.4k um, VDD 0.192 um east of it), which the top's M6 straps cross.
The ends of the M1 and M2 rails are pins on the west and east edges.

Speed grades
------------

The block comes in two speed grades: 1.12 GHz, as released in 1.0, and
1.25 GHz (``cclk`` 800 ps, lane clocks 312.5 MHz). Both are built from the
same RTL and the same layout scripts into the same outline, with the same
pins in the same places, so either grade drops into the same place on the
chip. ``make views`` writes the 1.12 GHz grade's views as above, and
``make views GRADE=1250`` the 1.25 GHz grade's into ``build/1250/<level>/views``
from its own sign-off runs (``build/signoff/<level>_1250``). The file names
inside are the same.

What differs between the grades is only timing. The Liberty views, SPEF and
standalone SDCs of a grade hold for that grade alone, and the standalone SDCs
carry its own periods and budgets: the lanes' maximum input delay is 1386 ps
at 1.12 GHz and 1200 ps at 1.25 GHz, and the partition's port budgets are
550 ps and 480 ps. The output, servo, APB and test budgets are the same.
The pin order files of the two grades are identical, which the release 1.1
build checked by comparing them (run 012).

Release 1.6
-----------

Release 1.6 lays both levels out again at both grades with two area changes
of the partition's RTL and release 1.5's function at the partition's pins
(proved, ``tests/cases/partition_area_proof``). The pins, pin order,
outline, port budgets, spare plan and scripts are release 1.5's, and ``ID``
still reads 0x5354_4302. Chip integration and firmware see no change. The
partition fills 58.0% of its outline at the floorplan at 1.12 GHz and 58.6%
at 1.25 GHz (run 027), where release 1.5 filled 58.5% and 59.4%.

- Each partition has one ``cclk`` reset synchronizer for its four lanes'
  alignment logic (``u_lane_reset_sync``), in place of one per lane. The
  four took the same ``lrst_n`` on the same clock, so they always agreed;
  the block's synchronizer MTBF at SS rises to 2.2e6 years at 1.12 GHz and
  2.0e4 years at 1.25 GHz (Reset release rate).
- The combiners' weight and sample mux registers hold their complement
  (``mux_weights_n``, ``mux_taps_n``), so that the multipliers read the
  flops' inverting outputs without an inverter. A scan pattern set made for
  release 1.5 must be made again, because the chains follow the new
  placement and these flops now shift the inverted value.

Release 1.5
-----------

Release 1.5 is a new RTL revision, laid out again at both grades with the
same scripts, spare plan, pins, pin order, outline and port budgets at the
top. ``ID`` still reads 0x5354_4302. It mends faults of the lane window, the
re-phase and the resets:

- A lane that has measured and waits for its offset keeps its measurement
  when its offset is cleared, so a second ``remeasure`` or a cleared
  ``KEEP_OFFSET`` field during the window wait no longer leaves the lanes
  unaligned until a reset.
- The window wait starts again when lanes without a kept offset lose their
  measurement, so an ``lrst_n`` during the wait no longer decides the window
  from some lanes only.
- The window is found from half-cycle positions. Lanes up to 1.5 cycles
  apart always share an output frame, where release 1.4 could split lanes
  whose slots lay two apart.
- Every lane drops alignment in the cycle in which ``frame_ref`` moves the
  frame, so no lane sends wrong samples across a re-phase.
- ``servo_ready`` and ``apb_ready`` fall as soon as their reset asserts
  (``apb_slverr`` and ``apb_rdata`` count only with ``apb_ready`` and clear
  at the next ``pclk`` edge), and no reset can complete a waiting APB
  access without ``apb_slverr``.

The fix of release 1.4 is part of the RTL, and no ECO is applied. The
partition's ``lane_phase`` port has four bits a lane (16 pins, four more on
its north edge), so the partition's abstract and pin order differ from
release 1.4's; the top's do not. Each APB output now also has an arc from
``prst_n``, which the constraints bound to a ``pclk`` period. Release 1.4's
ECO scripts and patch (``eco/``, ``eco.mk``) stay in the tree and build
release 1.4 from its commit, d65ecc7.

Release 1.4
-----------

Release 1.4 is release 1.3's function with one fix, on new layouts that
hold spare cells. Chip integration sees no change at the pins, the pin
order, the outline or the port budgets. Firmware sees one change: a core
reset now drops a pending APB request in every case, also when the reset is
shorter than a ``pclk`` period (Interface of Hayle-STC, Resets). ``ID``
still reads 0x5354_4302.

Spare cells
~~~~~~~~~~~

Both levels hold clusters of spare cells, placed beside the control logic
when the levels were laid out (specification, Spare cells). Every cluster
has the same mix: two ``INVx1``, a ``BUFx2``, ``NAND2x1``, ``NOR2x1``,
``AOI22x1``, ``OAI22x1``, ``XOR2x1``, a ``DFFHQNx1``, a ``DFFASRHQNx1`` and a
low and a high tie cell, all RVT. Every spare input is tied (the flops'
asynchronous set and reset pins high, every other input and the flops'
clock pins low), every output is open, and no spare is in a scan chain.
Their names begin with ``spare_NN_`` and the name of the logic they serve,
so that a script finds them by query. A partition holds 11 clusters (110
spares and 22 ties) at either grade, and the top 12 (120 spares and 24
ties), so the block holds 560 spares and 112 tie cells in all, counting the
four partition copies.

The spares draw only leakage, and they change no figure that the chip
sees. Their instances are in the netlists and the DEFs that are handed off,
and the Liberty views know nothing of them.

Metal-only fixes
~~~~~~~~~~~~~~~~

A later fix of the function can be made in the masks of M1 to M5 and V1 to
V4 alone, as release 1.4's own fix was (specification, Metal-only ECO). The
steps are those of ``flow/scripts/eco_handshake.tcl`` and
``flow/scripts/eco_route_nets.tcl``:

#. Write the fix as a patch on a copy of the RTL, and state it as a netlist
   edit in terms of the spares of one cluster.
#. On the routed top's DEF, take the chosen spares' inputs off their tie
   net, connect them, and move the loads that the fix takes over.
#. Route the changed nets in a session of their own from that DEF, with
   every other net held as special wiring and M5 as the top layer, and
   splice their wiring into the patched DEF. Routing them on the routed
   database instead lets the router move neighbours and the clock trunk.
#. Sign off with a configuration that holds V5 and the layers above it
   and every cell in place (``[frozen]``), and that bounds any new crossing
   or reset path by a query on the spares used.

A spare flop needs its clock pin joined to the nearest leaf of its clock by
metal, and the own clock check then counts it. The fix of release 1.4 used
a NAND2 and an inverter of cluster ``spare_00_handshake`` in the top. In the
layouts of release 1.5, which carry that fix in the RTL, every spare is
free.

Release 1.3
-----------

Release 1.3 lays out both levels again at both grades to lower the block's
power. It keeps release 1.2's function, so firmware sees no difference and
``ID`` still reads 0x5354_4302, and it keeps the ports, pins, pin order,
outline, port budgets, latency in cycles and samples, and throughput. Chip
integration sees the lower power, new scan chains and new timing views.

Power
~~~~~

Release 1.2 drew 56.3 mW at 1.12 GHz and 62.5 mW at 1.25 GHz on the
workload at SS (run 014), two thirds of it at the SRAMs' clock pins, which
were clocked in every cycle whether they were accessed or not. Release 1.3
clocks each SRAM through its own clock gate, and each stage of the
interpolators likewise (specification, Clock gates). The specification
(Release 1.3 power recovery) gives the block's power by group before the
change and the figures after it, against its limits of 36.0 mW at 1.12 GHz
and 40.0 mW at 1.25 GHz.

The figure depends on how the block is used. The workload runs no capture
and sends one servo transfer every 19 to 24 cycles, which clocks each bank
in about 40% of the cycles. A running capture clocks its buffer once a
frame, every firmware access clocks its SRAM once, and a faster servo rate
clocks the banks more often. With every macro clocked in every cycle the
block would draw about release 1.2's power.

The top's sign-off counts every SRAM at its Liberty power plus 3 mW
(3.35 mW at 1.25 GHz), so that the static IR drop that it reports holds at
the 3 mW per SRAM that the specification assumes, whatever the macros'
use (specification, Power). The chip's own IR analysis should count each
SRAM at 3 mW or more as well. The top's sign-off figure ``power_mw``
therefore holds 36.0 mW (40.2 mW) that the block does not draw, and
``block_power_mw`` is the block's own power.

Gated macro clocks
~~~~~~~~~~~~~~~~~~

Nothing of the gating shows at the pins. The gates, and the buffers that
drive the macros' clock pins, sit inside the top on its ``cclk`` tree, and
the macros' clock pins count with the registers against the ``cclk``
insertion and skew limits. A macro's read data is used only in the cycle
after its access, as in release 1.2 (specification, SRAM clock gates). An
idle macro now keeps its last word on its outputs, where the SRAM model
gave unknown data after each idle edge of release 1.2. This changes nothing
at the ports.

``scan_en`` opens every clock gate, so in scan shift every macro is clocked
in every cycle, as all of them were in release 1.2. The macros' ``ce`` and
``we`` registers are scan flops, so a scan test can write the weight banks
and the capture buffers in both releases, and firmware must load the
tables again after one. With ``scan_en`` low the gates follow their
enables, in test mode too.

Scan chains
~~~~~~~~~~~

The tie flag registers of release 1.2 are now part of the RTL, and the
chains of both levels are stitched afresh by location, so the chains are
not those of release 1.2. A pattern set made for release 1.2 must be made
again from the release 1.3 netlists. On the first release 1.3 layouts
partition chains 0 to 3 held 585 flops each and inverted. Every scan flop
inverts, so a chain inverts when its length is odd.

The partition's chains, as ``scripts/scan_chains.tcl`` traces them in the
final layouts, with their length in flops:

.. list-table::
   :header-rows: 1
   :widths: 10 18 24 24 24

   * - Chain
     - Clock
     - Release 1.2, both grades
     - Release 1.3, 1.12 GHz
     - Release 1.3, 1.25 GHz
   * - 0
     - ``cclk``
     - 585, inverts
     - 585, inverts
     - 585, inverts
   * - 1
     - ``cclk``
     - 586, does not invert
     - 585, inverts
     - 585, inverts
   * - 2
     - ``cclk``
     - 586, does not invert
     - 585, inverts
     - 585, inverts
   * - 3
     - ``cclk``
     - 583, inverts
     - 585, inverts
     - 585, inverts
   * - 4 to 7
     - ``lclk[0]`` to ``lclk[3]``
     - 327, inverts
     - 327, inverts
     - 327, inverts

Top chains 0 to 31 hold no flop of the top. ``scan_in[8p+k]`` runs to
``scan_in[k]`` of ``u_chanp``, and its ``scan_out[k]`` to
``scan_out[8p+k]``. The top's scan check now traces and shifts these chains
through the partitions' routed netlists in all four places, so the lengths
below are measured through the partitions and no longer derived from the
partition's chains.

.. list-table::
   :header-rows: 1
   :widths: 28 16 20 18 18

   * - Top chains
     - Clock
     - Release 1.2, both grades
     - Release 1.3, 1.12 GHz
     - Release 1.3, 1.25 GHz
   * - 0, 8, 16, 24
     - ``cclk``
     - 585, inverts
     - 585, inverts
     - 585, inverts
   * - 1, 9, 17, 25
     - ``cclk``
     - 586, does not invert
     - 585, inverts
     - 585, inverts
   * - 2, 10, 18, 26
     - ``cclk``
     - 586, does not invert
     - 585, inverts
     - 585, inverts
   * - 3, 11, 19, 27
     - ``cclk``
     - 583, inverts
     - 585, inverts
     - 585, inverts
   * - 4 to 7, 12 to 15, 20 to 23, 28 to 31
     - ``lclk[4p]`` to ``lclk[4p+3]``
     - 327, inverts
     - 327, inverts
     - 327, inverts
   * - 32 to 37
     - ``cclk``
     - 433, inverts
     - 433, inverts
     - 433, inverts
   * - 38
     - ``cclk``
     - 432, does not invert
     - 432, does not invert
     - 432, does not invert
   * - 39
     - ``pclk``
     - 146, does not invert
     - 146, does not invert
     - 146, does not invert

Views
~~~~~

``make views`` writes the views of release 1.3, with the files and names of
Hand-off views. The outline and the pins are those of release 1.2. The
views check holds each level's abstract and pin order file to a text
reference made from release 1.2's views (``tests/cases/release_1_2_views``):
the outline, every pin with its direction, layer and shapes, and the pin
order. Release 1.2's two grades gave the same reference, so one serves
both. The Liberty views, SPEF and standalone SDCs are new, because the
layouts are. Every level's Liberty views are now timed with each input of
a gate taken alone, as release 1.2's views were (Release 1.2, Views).

Building release 1.2
~~~~~~~~~~~~~~~~~~~~

Release 1.2 is commit c67f427 and is built from there, because this commit
holds neither release 1.1's RTL nor the ECO's patch and scripts. In a
checkout of c67f427, ``make signoff`` and ``make signoff GRADE=1250``
rebuild release 1.1, apply the ECO, sign off both and write release 1.2's
views into ``build/eco/<level>/views`` (``build/1250/eco/<level>/views`` at
1.25 GHz). Run 015 built it this way in about 90 minutes a grade.

Release 1.2
-----------

Release 1.2 is an ECO on the routed layouts of release 1.1, at both grades.
It keeps the outline, the pins and their order and the top's clock tree of
release 1.1, and moves no cell of release 1.1, so the block drops into the
same place on the chip. Three things change for
chip integration: the output samples and ``ID``, the timing views, and the
partitions' scan chains.

Output and ``ID``
~~~~~~~~~~~~~~~~~

Outputs round to nearest with ties to even and saturate to -127 to +127, so
a valid output never carries -128 (0x80). Only bit 0 of an output can differ
from release 1.1. ``ID`` reads 0x5354_4302, where release 1.1 reads
0x5354_4301, and firmware that must know whether a valid -128 can occur
should read it. The rule, its examples and the register are given in the
interface page (Interface of Hayle-STC, Output arithmetic and Register map).

Views
~~~~~

Release 1.2's build (Release 1.3, Building release 1.2) writes its views
from the ECO layouts and their sign-off runs. The files and their names are
those of release 1.1 (Hand-off views).

The Liberty views of release 1.2 are timed with every input of a gate taken
alone, as sign-off times them. The router's own timing takes two inputs of
one gate that sit on one net as switching together. In release 1.1 this put
9.7 ps of the 16.2 ps by which the 1.12 GHz top's slow view overstated the
rising ``apb_wdata[0]`` setup arc into that view, through two AO32x1 gates
with A2 and A3 on one net (Timing models). The other 6.4 ps come from the
extraction, because the views are timed on the flow's own parasitics and
sign-off extracts again. In the release 1.2 slow view of the 1.12 GHz top
from run 014, every entry of that arc's table lies 9.7 ps below release
1.1's. On the release 1.2 views of run 014 the model-arc check passes at both
grades. At 1.12 GHz the arc reads 226.2 ps in the slow view against
219.7 ps on the layout (+6.5 ps, against release 1.1's +16.2 ps), and the
largest difference of the top's slow view is the ``scan_in[32]`` hold arc,
12.1 ps. The arc tables above are those of release 1.1.

Scan chains
~~~~~~~~~~~

Each combiner has one new scan flop, the tie flag of its sum-2 stage. It is
stitched into the chain of the nearest scan flop on its clock, just ahead of
that flop. Combiner 0's flag went into partition chain 1 (the 514th flop
from ``scan_in[1]`` at 1.12 GHz, ahead of ``total[6]``, and the 504th at
1.25 GHz, ahead of ``total[3]``), and combiner 1's into chain 2 (the 330th
from ``scan_in[2]`` at 1.12 GHz, ahead of ``mux_weights[34]``, and the 343rd
at 1.25 GHz, ahead of ``partial[18]``). Those two chains grow by one flop. The scan flops have only
an inverting output, so every flop inverts and a chain inverts when its
length is odd. Chains 1 and 2 therefore no longer invert. A pattern set
made for release 1.1 must be made again, because the changed chains and the
combiners' logic no longer match it.

The partition's chains, as ``scripts/scan_chains.tcl`` traces them in the
final layouts of release 1.1 and of run 014, with their length in flops
(changed chains marked):

.. list-table::
   :header-rows: 1
   :widths: 10 14 19 19 19 19

   * - Chain
     - Clock
     - 1.12 GHz, release 1.1
     - 1.12 GHz, release 1.2
     - 1.25 GHz, release 1.1
     - 1.25 GHz, release 1.2
   * - 0
     - ``cclk``
     - 585, inverts
     - 585, inverts
     - 585, inverts
     - 585, inverts
   * - 1 (changed)
     - ``cclk``
     - 585, inverts
     - 586, does not invert
     - 585, inverts
     - 586, does not invert
   * - 2 (changed)
     - ``cclk``
     - 585, inverts
     - 586, does not invert
     - 585, inverts
     - 586, does not invert
   * - 3
     - ``cclk``
     - 583, inverts
     - 583, inverts
     - 583, inverts
     - 583, inverts
   * - 4 to 7
     - ``lclk[0]`` to ``lclk[3]``
     - 327, inverts
     - 327, inverts
     - 327, inverts
     - 327, inverts

Chains 4 to 7 each start with their lane's 18 falling-edge capture flops, so
with every clock in phase a bit passes one of them in 326 shift cycles. Every
other chain takes one cycle per flop.

At the top, chains 0 to 31 hold no flop of the top. ``scan_in[8p+k]`` runs to
``scan_in[k]`` of ``u_chanp`` and its ``scan_out[k]`` to ``scan_out[8p+k]``, and
the trace finds no flop and no inversion on the top's part of any of them.
The trace counts each partition as the fixed stand-in of the top's shift
simulation, so the lengths below are derived from it by adding the
partition's chain ``k``, and the inversion is that chain's. The top's own
chains 32 to 39 did not change.

.. list-table::
   :header-rows: 1
   :widths: 28 14 29 29

   * - Top chains
     - Clock
     - Release 1.1, both grades
     - Release 1.2, both grades
   * - 0, 8, 16, 24
     - ``cclk``
     - 585, inverts
     - 585, inverts
   * - 1, 9, 17, 25 (changed)
     - ``cclk``
     - 585, inverts
     - 586, does not invert
   * - 2, 10, 18, 26 (changed)
     - ``cclk``
     - 585, inverts
     - 586, does not invert
   * - 3, 11, 19, 27
     - ``cclk``
     - 583, inverts
     - 583, inverts
   * - 4 to 7, 12 to 15, 20 to 23, 28 to 31
     - ``lclk[4p]`` to ``lclk[4p+3]``
     - 327, inverts
     - 327, inverts
   * - 32 to 37
     - ``cclk``
     - 433, inverts
     - 433, inverts
   * - 38
     - ``cclk``
     - 432, does not invert
     - 432, does not invert
   * - 39
     - ``pclk``
     - 146, does not invert
     - 146, does not invert

The scan shift simulation passed on the four ECO layouts with these chains,
shifting 200 bits through each. The top's run then stood in a fixed model
for each partition, so it checked the top's own part of chains 0 to 31 and
not their new lengths, which the partition's run checked. Since release 1.3
the top's run shifts through the partitions' netlists (Release 1.3, Scan
chains).

Clocks and resets
-----------------

``cclk`` and ``frame_ref`` come from the chip PLL, and ``frame_ref`` must be the
same divide-by-4 that locks the ADC lanes' clocks, because the frame phase is
taken from it. The lanes of a drive should arrive within 1.5 ``cclk`` cycles
of each other at the pins; the block then sends samples of one instant in
one output frame on every track (Interface of Hayle-STC, Latency). The three
resets are asynchronous and must be low together at power-up.

Reset release rate
~~~~~~~~~~~~~~~~~~

The block's synchronizer MTBF is set mostly by the two-flop reset
synchronizers into ``cclk``, so it depends on how often the chip releases the
resets. The stated figures, 2.2e6 years at 1.12 GHz and 2.0e4 years at
1.25 GHz (SS, 0.63 V, 100 C), hold only if each of ``crst_n``, ``prst_n`` and
``lrst_n`` is released at most once per millisecond on average. Every release
counts, including the end of a glitch on the pin, while an assertion does not.

The failure rate of these synchronizers is proportional to the release rate,
so the MTBF is inversely proportional to it. The table scales the figures of
Synchronizers (sections Results and The 1.25 GHz grade), which
``scripts/measure_tau.py`` computes for one release per millisecond. The
falling-edge pointer synchronizers fail at a rate fixed by the design, 0.9%
of the block's rate at one release per millisecond at 1.12 GHz and 9% at
1.25 GHz, so with fewer releases they set the floor of the figure. A failure
there can only misjudge the half-cycle bit of one lane measurement. The
other pointer and APB request synchronizers add less than one part in a
million.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Releases on each reset pin
     - MTBF at 1.12 GHz (years)
     - MTBF at 1.25 GHz (years)
   * - one per millisecond
     - 2.2e6
     - 2.0e4
   * - one per 100 ms
     - 1.1e8
     - 2.0e5
   * - one per second
     - 2.1e8
     - 2.2e5

Where the pins are released at different rates, note that the four ``lrst_n``
copies give 40% of the failure rate at 1.25 GHz, ``crst_n`` 30% and
``prst_n`` 20% (the combined resets are released by either pin), and the
falling-edge pointer synchronizers the remaining 9%. For example, at
1.25 GHz with ``lrst_n`` released once per 100 ms and the other two once per
second, the MTBF is 2.0e4 / (0.40 x 0.01 + 0.50 x 0.001 + 0.09), about
2.1e5 years.

Bring-up
--------

Firmware loads the weight tables over APB before the first servo transfer,
because the tables are not reset. After power-up each lane measures its write
slot and the block picks a common read window; ``LANE_ALIGNED`` shows when
all lanes are aligned, about 100 frames after reset. The kept offsets then
survive core, lane and APB resets alone, so the latency stays the same until
both ``crst_n`` and ``prst_n`` are asserted together, firmware writes
``remeasure`` or a ``frame_ref`` re-phase sets ``FRAME_STATUS.rephased``.
Where ``KEEP_CTRL.no_gap`` is set, the lanes are spread over the whole frame, and firmware should write the window end that suits the drive.
A lane whose clock starts after the window is decided is not covered by
that window, so firmware should write ``remeasure`` once such a lane runs
(Interface of Hayle-STC, Latency).
