Release 1.4
===========

Release 1.4 mends three faults of the RTL and is laid out again from it. The
RTL of ``rtl/`` now holds the MBIST status patch that releases 1.2 and 1.3 put
into the routed database by ECO, and the delay chain that release 1.3 added for
the skew between the clock pins in shift is a stage of the flow
(``5_6_shift_skew``). ``make`` builds one layout, ``build/flow/6_final.*``, with
its views in ``build/views``, and one sign-off configuration,
``signoff/vsc.toml``, judges it. The ECO stages of releases 1.2 and 1.3 stay
in ``eco/`` and run at commit 0cf41a2.

The faults
----------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - Cause
     - Mend
   * - More than 255 write bursts outstanding: the record, ``preempt_ack`` and
       ``pass_done`` stop waiting for responses
     - The count of outstanding bursts in ``vsc_arbiter`` was 8 bits. At 256
       it read 0, and ``responses_done`` rose with 256 bursts unanswered.
     - A burst is counted from the cycle its address enters the AW output
       buffer until its response is registered, and no further address
       enters while the count is 255. The interface and integration notes
       state the limit.
   * - START or RESUME and an MBIST start that reach the core one cycle apart
       are both accepted
     - ``pass_busy``, which blocks an MBIST start, was registered one cycle
       after the core left IDLE for a pass, a resume or a preemption, and it
       also stayed set one cycle after the return to IDLE.
     - ``pass_busy`` is set on the edge that leaves IDLE and cleared on the
       edges that return to it. An assertion holds it equal to ``pass_open``
       or ``preempt_active`` in every cycle.
   * - The W channel carries a beat on only 0.80 of the cycles with whole lines
     - Two engines each gave half a beat per cycle, so line changes, the
       three cycles from read to landing and the picks waiting in the
       pipeline each left a gap. With both lines of every bin full, each bank
       offered its lowest slot first, so the older lines of high slots waited
       while the low slots' newer lines went out, and at times no bank had a
       whole line to offer.
     - Three engines, each holding up to two lines with a 12-row buffer, and
       each bank offering its lines round its slots from the one after the
       last line taken.

Each fault first got a testbench run that fails on the RTL of commit 08ea0b1
(the frozen RTL with the MBIST status patch), written from the interface
notes: ``test=outstanding``, ``test=mbist_command_race`` and
``test=w_occupancy``. The bench of c1be859 is that RTL with these runs.

.. list-table:: The new runs before and after the mends
   :header-rows: 1
   :widths: 22 42 36

   * - Run
     - RTL of 08ea0b1 (bench of c1be859)
     - Release 1.4
   * - ``outstanding``
     - fails: the design's assertion ``outstanding_overflow``, and with
       assertions off "checkpoint record AW offered with 512 of 512 earlier
       bursts unanswered" and "preempt_ack with 0 of 13 record bursts
       answered and 508 bursts unanswered"
     - passes, 255 bursts outstanding at most
   * - ``mbist_command_race``
     - fails: with the COMMAND sampled one core edge before the start,
       10 of 10 trials each for START and RESUME accept both ("START -1.200
       ns from U (1 core edges): both accepted"), and a pass takes
       primitives while MBIST runs
     - passes, 51 trials each for START and RESUME
   * - ``w_occupancy``, whole lines (W beats per cycle)
     - 0.8180, fails against 0.94
     - 0.9993
   * - ``w_occupancy``, rows 0 to 2 at 120 bits per primitive (primitives
       per cycle)
     - 0.9563, fails against 0.99
     - 1.0000
   * - ``w_occupancy``, meshes at 118 bits per primitive (primitives per
       cycle)
     - 0.8872, fails against 0.9
     - 0.9870

The release figures are those of the sign-off bench in ``make signoff`` on a
clean checkout of 6559efc. At 128 bins (``make sim-bins``) the three
``w_occupancy`` figures were 0.8359, 0.9563 and 0.8308 before and 0.9997,
1.0000 and 0.9356 after, and the other two runs failed and passed the same
way.

On the whole-line input, with a stimulus of its own outside the bench, three
engines of 12 rows with the banks' lowest slot first gave a beat on 0.891 of
the cycles. With the banks' order round the slots, two engines gave 0.889,
three engines of 8 rows 0.92, and three of 10 to 16 rows 0.98, so the release
has three engines of 12 rows and the new order. The alternating run ``test=alternating``
then failed its upper check of 1.01 times the W bound, 0.5224 against 0.4914,
because its window ended at the last acceptance while the banks' two lines
per bin let the input run up to about 250 primitives ahead of the W channel.
It now measures up to the last W beat of the pass, 0.4375, with the same
factors (design review, row F1).

The layout
----------

The flow ran from synthesis to GDS on the new RTL in about 13 minutes at
eight threads. The skew delay stage found the tail path from
``u_ring.ring_out_data[47]`` to ``scan_out[3]`` by query. The tail's net also
feeds a functional inverter towards its port, so the delay goes before the
codec's two pins alone and the functional load stays where it was.

.. list-table:: Release 1.3 (skew ECO's layout) against release 1.4
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Cells after synthesis
     - 90,475 (frozen RTL)
     - 95,514, of them 19,249 registers
   * - Die
     - 242.784 x 153.36 um
     - 249.696 x 157.68 um
   * - Standard cells, placed and routed (``check-route``)
     - 104,465
     - 111,454
   * - Scan flops, chains
     - 17,652, 550 to 554 a chain
     - 19,154, 597 to 601 a chain
   * - Skew delay cells
     - 86 (ECO)
     - 87 (stage ``5_6_shift_skew``), 88 nets routed again
   * - Setup WNS at SS, flow's own timing
     - +8.4 ps
     - +4.9 ps (``u_ckpt.r_data[61]``)
   * - Hold WNS at FF, flow's own timing
     - +11.4 ps
     - +10.8 ps
   * - Setup WNS, sign-off
     - +15.0 ps
     - +1.6 ps (``axi_rdata[84]`` to ``u_ckpt.r_data[84]``, func, capture
       and mbist at SS)
   * - Hold WNS, sign-off
     - +7.9 ps
     - +8.7 ps (``ring_rst_n`` to the ring's reset synchronizer, shift
       modes at FF)
   * - SLVT share
     - 10.2%
     - 9.7%
   * - Router DRC, overflow
     - 0, 0
     - 0, 0

The worst setup path is an AXI read data input into the checkpoint unit's
read register, with the 400 ps input budget, as in release 1.3
(``axi_rvalid`` to ``u_ckpt.r_data[7]``). The larger die lengthens its wire
from the east edge. The project's ``make worst-paths`` reads -2.1 ps on the
path to ``u_ckpt.r_data[61]`` and ``make check-views`` -1.45 ps in the
views, both with their own timing setup, while the sign-off command's
timing, which judges, reads +1.6 ps.

.. code-block:: text

   Startpoint: axi_rdata[84] (input port clocked by core_clk)
   Endpoint: u_ckpt.r_data[84]$_DFFE_PP_
                                           0.9132   data arrival time
                                           0.9148   data required time
                                           0.0016   slack (MET)

Own checks
----------

``make signoff`` on a clean checkout of 6559efc ran the project's own checks
beside the sign-off run: 23 passed and 2 missed, both listed.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result on release 1.4
   * - ``scan-wirelength-final``
     - 2.99% of 821,066 um routed (limit 3%)
   * - ``scan-wirelength`` (screen, listed)
     - 3.36% of the placement estimate
   * - ``ir-shifted`` (screen, listed)
     - VDD 3.36%, VSS 4.06% at the CI's estimated power (164.9 mW of cells)
   * - ``shift-skew``
     - 32 of 32, least margin 1,056.7 ps (bypass shift, FF)
   * - ``clock-report-final``
     - ``core_clk`` spread 32.5 ps at SS and 28.2 ps at FF, insertion
       265.6 ps at SS; ``ring_clk`` and ``tck`` spread at most 27.2 ps
   * - ``scan-shift``, ``scan-timing``, ``capture-timing``
     - 77, 156 and 51 passed, no failure
   * - ``mbist-netlist``, ``mbist-timing``, ``mbist-status-timing``
     - 12, 52 and 14 passed
   * - ``mbist-status-race``, ``shift-cut-trace``, ``four-state``,
       ``reset-timing``, ``equiv``, ``check-views``, ``check-route``
     - pass
