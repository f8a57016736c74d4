Run 017: first release 1.3 layouts
==================================

The first layouts of release 1.3 had the SRAM gates alone: both levels of
both grades from the RTL with release 1.2's patch folded in and one
``stc_icg`` in each SRAM wrapper, each gate placed beside its macro's clock
pin with a ``BUFx4_ASAP7_75t_L`` driving the pin, and tapped after the tree
where its delay brings the macro nearest the register beside it. Sign-off
was run on the routed top with ``--only slack,electrical,clocks,power,ir``,
and on the partition in a whole run. Four things failed or came out thin,
and each changed the design or the flow before the release run (018).

Hold at FF at 1.25 GHz
----------------------

The top missed hold at FF by 4.2 ps at sign-off, on the servo input
``servo_valid`` into ``u_servo_in.after_reset``::

   u_servo_in.after_reset$_SDFFE_PP1P_/D   required 0.3050  arrival 0.3008
   -0.0042   slack (VIOLATED)

The register is clocked 48 ps after the reference register that the port
budget counts from, so its hold needs delay that costs setup at SS. The
routed-database repair had reported it and stopped, because the fix would
eat into the 40 ps setup margin that the repair keeps::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   1 endpoints that miss hold take setup slack, which setup repair has to win back.

That margin is there for what placement estimates miss before routing; on
extracted parasitics it has done its work. The routed-database repair now
runs a second hold repair with a setup margin of 10 ps
(``ECO_SETUP_SLACK_MARGIN``, top only). In the flow the path then read
+10.3 ps hold and +16.1 ps setup.

Gate assertions from a random start
-----------------------------------

The partition's whole sign-off failed ``gatesim`` at both grades: from the
third random start state the idle-edge assertion of a capture buffer's
wrapper fired at 5 ns, the first clock edge, before any reset had acted::

   [5000] %Error: stc_sram_256x32.sv:41: Assertion failed in
   hayle_stc_tb.dut.g_slice[0].u_slice.u_buffer: clock edge without an access

A traced copy of that run showed the gate's latch and ``ce`` random at time
zero. Both assertions now wait for the core reset (``disable iff
(!rst_n)``, the wrappers take ``rst_n`` for them alone), and the idle check
needs ``test_en`` low at both falling edges around the rising edge, since a
port may change at either edge. The partition's gate-level runs at
1.25 GHz then passed (20 of 20), and the bench and both planted gate faults
as before.

Power and the interpolators
---------------------------

The top's power check read 45.03 mW at 1.12 GHz with the 36.0 mW IR
allowance, so its own power was 9.03 mW and the block about 21.2 mW with
release 1.2's partition (12.2 mW). The banks drew 0.31 mW each: in the
workload run, whose whole length the power check takes, ``even_ce`` is high
in 6.0% of the cycles (its activity file gives a duty of 0.0596), not the
40% of back-to-back transfers that the specification's estimate assumed.
With the macros gated, the interpolators' 1,360 flops (1.51 mW) became the
largest group of the top after its clock network (2.03 mW). They were gated
next, by stage, with the tree builder growing a tree behind each of the 12
gates and each gate tapped early like the SRAM gates. On that layout the top
read 43.15 mW at 1.12 GHz (own power 7.15 mW) and setup +76.2 ps at SS.

Two faults came with it. The equivalence job, which had held each gate open
by tying its test enable, gave no answer after 679 s, because it found no
relation between release 1.2's interpolator registers and the netlist's
registers behind a gate cell; the job now holds each gate open as a wire,
and both proofs are complete in 10 s. And the 1.12 GHz top failed the
electrical check's port-buffer item::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: prst_n

The timing-driven placer had replaced ``prst_n``'s port buffer with a
rebuffer, which the repair after the tree then removed. The top now keeps
the buffer of every port by ``dont_touch`` after global placement and gives
a port that lost it a new one (571 kept and 1 added at 1.12 GHz, 572 kept at
1.25 GHz).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Top at sign-off (``--only``)
     - SRAM gates, 1.12 GHz
     - SRAM gates, 1.25 GHz
     - with interpolator gates, 1.12 / 1.25 GHz
   * - Setup at SS (ps)
     - +59.1
     - +39.8
     - +76.2 / +3.0
   * - Hold at FF (ps)
     - +7.9
     - -4.2 (before the second hold repair)
     - +8.3 / +7.8
   * - Top power with the allowance (mW)
     - 45.03
     - 49.84
     - 43.15 / 47.83
   * - Electrical
     - pass
     - pass
     - ``prst_n`` port buffer / pass

At 1.25 GHz the setup slack of +3.0 ps is on a servo input
(``servo_tilt[8]`` into ``u_servo_in.pin_tilt[8]``), the same register group
whose hold needed the second repair. It meets the target, but the servo
input registers sit away from the reference register of the port budgets,
and the two checks pull that path both ways.

Not run on these layouts: DRC, LVS, mutants, coverage and the own checks.
