Run 004: both levels rebuilt, top IR drop over its share
========================================================

Both levels were rebuilt from a clean build folder after the naming fix
of run 003. A parallel make had started the flow's floorplan step before the
netlist was read into a database, so the flow's own make calls now run one
goal at a time. The partition gave SIGNOFF PASS again (27 checks, the same
figures as run 002 within a picosecond). Its excerpt is
``runs/signoff/stc_channel_run004.txt``.

The whole top run read the netlist this time and showed four real items::

   FAIL  ir          drop/VDD: 3.2716 % (at most 2), 20.6 mV at g_slice[0].u_slice.u_even.u_macro
                     drop/VSS: 2.7768 % (at most 2), 17.5 mV at g_slice[2].u_slice.u_even.u_macro
   OPEN  structure   6 unread inputs: apb_addr[0], apb_addr[1], apb_enable, apb_prot[0] ...
   OPEN  crossings   lrst_n (asynchronous) to u_chan0.lrst_n ... no [[crossing]] entry
   ERROR mutants     the bench does not build (a testbench edit was in progress)

The unread inputs are by design (word addresses, protection ignored, and
every transfer decoded in its setup phase), so they are listed under
``[[allow]]`` with that reason. The raw lane reset goes straight into the
partitions, whose own sign-off checks its synchronizers, and is listed as
such. The mutant run was repeated in run 005.

The IR drop was analysed by repeating the sign-off's drop analysis on the
routed database with one layer's resistance set near zero at a time. The
drop at the worst SRAM fell by these amounts:

.. list-table::
   :header-rows: 1

   * - Layer made ideal
     - Drop (VDD)
   * - none
     - 3.27%
   * - M6
     - 1.94%
   * - M7
     - 2.18%
   * - M5
     - 2.46%
   * - M4 (the SRAM's pins)
     - 2.78%
   * - M8
     - 3.00%
   * - any via layer
     - 3.13% or more

M6 and M7 carried most of it: each SRAM's current ran up to 10.8 um along
an M6 strap to the nearest M7 strap, and as far along M7 to an M8 strap.
The same analysis with M6 at a third and M7 at a quarter of its resistance
read 1.95%. The next run halved the M7 and M8 pitches and widened the M6
straps to 0.416 um (the nearest legal width to half as wide again).

Flat timing, first run on this layout, failed at first on its own setup.
The partition's parasitics are written per corner as SS and FF, the flat
netlist must be linked with its hierarchy for ``read_spef -path``, and the
make include had left ``scan_en`` free. With those mended it passed:
functional setup +26.3 ps at SS, hold +13.1 ps at FF, shift mode met by over
2 ns.
