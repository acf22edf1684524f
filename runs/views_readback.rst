views_readback: timing views of r22 read back against flat timing
===================================================================

The timing views of layout r22 were built with ``make views-timing
FLOW_RUN=r22`` (three functional Liberty models and the four stand-alone mode
constraints, 129 s at four threads with one job, 51 s with ``-j4``). Two
builds, one with ``VIEWS_THREADS=1``, gave byte-equal files. The views were
then read back in the router, as chip integration would use them, and
compared with flat timing of the routed block at SS and FF.

Every session read the same wires, extracted from ``6_final.odb`` with the
kit's rcx rules. The views sessions extract in the session, and the flat
runs read a SPEF written from the same extraction.

Stand-alone constraints
-----------------------

Each mode was timed twice on the routed block at SS and FF, once with the
project's own mode constraints (``sdc/MODE.sdc``, whose port budgets take a
reference register from the built tree) and once with the generated
``steatite_pcl_MODE.sdc`` and ``steatite_pcl_corner`` set to the corner. The
setup and hold slack of every port (534 figures in func and bist, 582 in
shift and capture, clock ports left out) were compared.

======== ======== ============== ============== ===============
mode     corner   worst setup    worst hold     largest change
======== ======== ============== ============== ===============
func     SS       +4.82 ps       +81.61 ps      0.004 ps
func     FF       +136.11 ps     +31.36 ps      0.006 ps
bist     SS       +4.82 ps       +81.61 ps      0.004 ps
bist     FF       +136.11 ps     +31.36 ps      0.006 ps
shift    SS       +1497.38 ps    +46.99 ps      0.008 ps
shift    FF       +1982.80 ps    +4.46 ps       0.007 ps
capture  SS       +1497.38 ps    +46.99 ps      0.008 ps
capture  FF       +1982.80 ps    +4.46 ps       0.007 ps
======== ======== ============== ============== ===============

The worst setup port is key_valid at SS and key_tag[7] at FF in the
functional modes, ring_in_valid in the scan modes. The worst hold port is
res_tag[6] at SS and res_rule_id[4] at FF in the functional modes,
key_data[27] in the scan modes.

Two effects had to be written into the numbers before the two agreed. With
a reference pin the timer credits the clock path that
the reference register shares with the register behind an output (3.70 ps on
core_clk and 42.04 ps on ring_clk at SS), and four ring outputs in the
functional modes and six to eight scan outputs in the scan modes share a
different length, so they get delays of their own. A plain number against a
shift clock is counted from the clock's definition point, so its latency up
to the divider's buffer (193.9 to 223.2 ps for shift_clk0 at SS) comes off the
scan modes' values. Before these corrections, output slacks differed by up to
47.9 ps in func and port slacks by up to 223 ps in shift, both at SS.

Read-back through the model
---------------------------

A parent with one ``steatite_pcl`` instance, every port wired to a parent
port of the same name, was linked with the corner's kit libraries and
``steatite_pcl_func_ss.lib`` (or ``_ff``). Its constraints set the block's
clocks, test_mode and test_scan_en low, the 5% derates, a BUFx4 driver on
every input and 10 fF on every output, and the budgets of key_data[0] and
res_valid as the func constraints give them at that corner (input max 540 ps
plus the launch late value, min the launch early value, output max 540 ps
less the capture early value, min less the capture late value). The flat
run linked ``6_final.v``, read the SPEF and ``sdc/func.sdc`` with
``::clock_tree_built`` set, and propagated the clocks.

=================== ======== ============= ============= ===========
path                corner   flat          model         difference
=================== ======== ============= ============= ===========
key_data[0] setup   SS       +5.04 ps      +5.06 ps      +0.02 ps
res_valid setup     SS       +63.57 ps     +62.88 ps     -0.69 ps
key_data[0] hold    SS       +99.87 ps     +99.77 ps     -0.10 ps
res_valid hold      SS       +82.45 ps     +82.18 ps     -0.27 ps
key_data[0] setup   FF       +144.32 ps    +144.34 ps    +0.02 ps
res_valid setup     FF       +163.23 ps    +162.92 ps    -0.31 ps
key_data[0] hold    FF       +37.10 ps     +37.04 ps     -0.06 ps
res_valid hold      FF       +35.36 ps     +35.38 ps     +0.02 ps
=================== ======== ============= ============= ===========

The model's delay arcs carry no derate, while its setup and hold arcs already
hold the block's derated paths. The figures above apply the parent's 5% cell
derate to the model as to every other cell. With the model held at a derate
of 1, res_valid came out 24.3 ps too optimistic in setup and 23.7 ps in hold
at SS (13.5 ps and 13.4 ps at FF), and key_data[0] did not change.

Key lines at SS, flat and through the model::

  flat   909.76 v input external delay          (369.76 clock network delay + 540.00)
  flat  1099.68   data required time            (-16.89 library setup time)  slack 5.04
  model  909.76 v input external delay
  model  916.61   data required time            (106.28 library setup time)  slack 5.06
  flat   526.43 v res_valid (out)               (348.81 clock network delay)
  flat   590.00   data required time            (3.70 clock reconvergence pessimism)  slack 63.57
  model  527.12 v u_classifier/res_valid        (524.24 model arc)
  model  590.00   data required time            slack 62.88

The model's res_valid arc is read from a table indexed at 2.88 and
23.04 fF, and the 0.3 to 0.7 ps that it loses against flat timing comes from
that interpolation at 10 fF.

Notes
-----

- The func model gives test_scan_in[*] setup and hold arcs against core_clk
  and ring_clk. The block's constraints bound those ports at 5,000 ps with
  no hold check instead, which a Liberty model can't carry, and the
  router warns that it leaves out exceptions with -through or -to. The
  parent has to set the same bound on those ports.
- No scan-mode model was written. The router's model relates every arc to
  a clock port, so in shift and capture mode each scan port is timed against
  every rising edge of test_clk (1.25 ns apart), with the shift clocks'
  insertion delay but neither the division by four nor the group's quarter
  period, and test_phase[0..1] become plain clock-to-output arcs. The scan
  ports are timed in the parent from the stand-alone shift and capture
  constraints on the netlist and SPEF.

Commands
--------

The comparison's scripts were kept outside the repository. Each is one
router session with ``-threads 4`` that reads the corner's kit libraries
(LVT, RVT and SLVT, then the three SRAM views) and then runs::

  # port slacks, once for each mode, corner and constraint file
  read_db build/flow/results/asap7/steatite_pcl/r22/6_final.odb
  extract_parasitics -ext_model_file $FLOW_HOME/platforms/asap7/rcx_patterns.rules -for_timing
  set ::clock_tree_built 1
  set steatite_pcl_corner SS
  source sdc/func.sdc                  ;# or build/views/steatite_pcl_func.sdc
  set_propagated_clock [all_clocks]
  foreach port [concat [all_inputs] [all_outputs]] {
      puts "[get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
  }

  # parent through the model
  read_liberty build/views/steatite_pcl_func_ss.lib
  read_verilog parent.v
  link_design parent
  source parent.sdc
  report_checks -from [get_ports {key_data[0]}] -path_delay max   ;# and min
  report_checks -to [get_ports res_valid] -path_delay max         ;# and min

  # flat block
  read_verilog build/flow/results/asap7/steatite_pcl/r22/6_final.v
  link_design steatite_pcl
  read_spef r22_extracted.spef         ;# written by write_spef after extract_parasitics
  set ::clock_tree_built 1
  source sdc/func.sdc
  set_propagated_clock [all_clocks]
  report_checks -from [get_ports {key_data[0]}] -path_delay max   ;# and min, and -to res_valid

Not checked: TT was not read back, only one input and one output were timed
through the model, and the parent had no wires of its own. The sign-off
command was not run on the views. The SDC comparison and the read-back ran
in the router only.
