Shift modes: scan enable at the scan flops
==========================================

The shift modes leave ``scan_en`` free, because a case on the port makes the
timer drop the kit clock gate's rising clock arc. The timer therefore also
checks hold on the functional D paths of the scan flops, which no shift cycle
uses. This run tried a case on the scan flops' SE pins alone, and measured the
settling of ``scan_en`` and the cross-clock slack of the shift modes, on the
integrated layout of run record *Integrated layout for release 1.1: clock
root and trunk with the scan link nets* (same netlist, eight threads).

Case on the SE pins
-------------------

The trial put into both shift-mode SDC files::

    set scan_enable_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] -filter "direction == input && lib_pin_name == SE"]
    if {[llength $scan_enable_pins]} { set_case_analysis 1 $scan_enable_pins }

On the routed database it held 17,652 SE pins, one for each scan flop. Two
builds from the floorplan, one with the trial SDC and one without, gave the
same final DEF (MD5 ``955163c5...``) and the same stage summaries: the shift
rounds saw hold -27.4 ps at SS and -16.4 ps at FF before repair and added the
same four delay buffers in both.

The timer still times the D pins with the case in place. In ``shift_comp`` at
FF, on the ``5_3_eco`` database with its extracted parasitics, the hold
report lists ``u_ckpt.ckpt_base[12]$_SDFFE_PP0P_/D`` at +5.2 ps and
``u_mbist.u_core_link.u_acknowledge_sync.first_stage$_SDFF_PP0_/D`` at
-1.8 ps, both scan flops, both functional D paths.

The kit's Liberty shows why. Pin D of ``SDFHx1`` has three hold checks to CLK
and three setup checks: one with ``when : "(!SE * SI)"``, one with
``when : "(!SE * !SI)"``, and one with no condition at all. With SE held high
both conditioned checks are off, and the unconditioned one stays in force, so
the case removes no D check. The kit's scan flop therefore gives no
constraint that holds scan enable high at the flops and drops the D checks;
a false path or a disabled arc on D would be one, and is not used. The trial
was not kept, and the sign-off command's ``constrained`` and ``clocks`` checks
were not run on it. The SDC comment beside ``scan_en`` now says so.

Delay buffers of the shift rounds
---------------------------------

The 135 delay buffers on the checkpoint unit's configuration registers were
those of the integration before the change of run record *Integrated layout,
worst paths and the whole run from a clean checkout*, which puts each delay
buffer on the driving gate's input of the missing path. On this layout the
shift rounds add four buffers, all in ``5_4_shift_comp`` (``5_5_shift_bypass``
repairs nothing):

- three on the reset input of the core reset synchronizer
  (``u_core_reset_sync.stages[0]`` and ``[1]``), which test mode times from
  the pin in the shift modes (removal);
- one on ``_130196_/A``, behind ``u_tap.u_tap_link.acknowledge``, on the
  functional D path into ``u_mbist.u_core_link.u_acknowledge_sync.first_stage``,
  a scan flop. Only this buffer serves a path that no shift cycle uses; it
  stays, since no constraint removes the check.

The flow's timing on the final layout: setup +8.4 ps at SS, hold +11.4 ps at
FF (``6_final.summary.txt``), with or without the trial.

Settling of scan_en
-------------------

``make scan-enable-delay`` follows the port's buffer tree on the final layout
and reads the delay from the port to every load, in the layout's own
constraints (the shift modes hold the SE pins, and capture holds the port,
so only there do the loads have an arrival):

::

    scan_en slow: 1133 buffers and inverters, up to 18 in series, 17892 loads, mode flow
    load            count   min_ps   max_ps   setup_ps    hold_ps
    scan flop SE    17652     77.4   1459.7        inf        inf
    clock gate SE     240    145.6   1193.2        inf        inf
    all             17892     77.4   1459.7        inf        inf
    scan_en fast: 1133 buffers and inverters, up to 18 in series, 17892 loads, mode flow
    load            count   min_ps   max_ps   setup_ps    hold_ps
    scan flop SE    17652     41.3    727.2        inf        inf
    clock gate SE     240     74.6    591.9        inf        inf
    all             17892     41.3    727.2        inf        inf

Every load is an SE pin of a scan flop or a clock gate. The slack columns are
``inf`` because no mode times ``scan_en`` against a clock. The latest SE pin
settles 1.46 ns after the port at SS. *Alkmaar-VSC test access* gives the
tester's wait from these figures. The script fails on a load that is neither
kind; it was seen to fail with ``scan_en`` replaced by ``test_mode`` in
``SCAN_ENABLE``, whose loads include gates of the scan codec
(``FAIL: load u_scan_codec/_108_/A1 (AO33x2_ASAP7_75t_R) is not a scan enable
pin``).

Shift-mode crossings
--------------------

``make shift-crossings`` reports, per pair of clocks and kind of endpoint, the
worst hold and setup slack in each shift mode, with the 10 ps hold
uncertainty already taken. Both modes read the same, but for the scan output
port. At FF, in ``shift_comp``:

::

    launch    capture   endpoint                holds    hold_ps setups   setup_ps
    core_clk  ring_clk  synchronizer                2       21.2      2     5887.3
    core_clk  ring_clk  lockup latch                1     5006.4      1     4897.1
    core_clk  ring_clk  other (vsc_top/ring_out_valid)      1       87.7      1     1818.3
    core_clk  ring_clk  scan flop D               412       20.9    412     5507.9
    core_clk  tck       synchronizer               86       17.0     86      726.8
    ring_clk  core_clk  other (vsc_top/scan_out[3])      1      225.9      1     5619.3
    ring_clk  core_clk  scan flop D               162        5.2    162     9736.3
    tck       core_clk  scan flop D                 5        7.2      5     9853.6

At SS every hold figure is larger (33.5, 5020.1, 148.8, 39.3, 21.3, 510.4,
62.1 and 64.7 ps). The only shift data that crosses clocks is the link through
the lockup latch, with about 5 ns of hold and 4.8 ns of setup. The other rows
are functional D paths and synchronizer first stages, which the timer checks
in the shift modes although a shift does not use them. *Alkmaar-VSC
integration notes* gives the skew between the clock pins that follows. The
script fails when it finds no path between two clocks; it was seen to fail
(``FAIL: no path between clocks``) on constraints that put the three clocks
in asynchronous groups.

Not checked
-----------

The skew tolerance was not simulated: ``make scan-timing`` drives all three
clock pins from one edge.
