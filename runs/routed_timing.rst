=============================
Timing of the Routed Layout
=============================

1 Run
=====

The widened floorplan was taken through the clock tree, global and detailed
routing, an ECO round for each of the modes shift and func, fill and the GDS.
Sign-off then ran its timing checks alone (slack, electrical, clocks, sdc,
constrained, exceptions) on the final DEF.

2 Result
========

The flow read the functional mode as met by 0.51 ns, and sign-off read it as
missed::

    fail setup/func/slow_1p08V_125C: -0.68519 ns (at least 0),
        u_correction/stage3_tag[0]$_DFF_PP0_/Q to u_correction/chosen_vector[36]$_DFFE_PP_/D;
        117 of 19401 endpoints miss, by 52.82 ns in all
    fail port_buffers: 50 ports meet logic with no buffer or pad between:
        axil_araddr[4], axil_araddr[5], axil_araddr[6], axil_araddr[7], axil_aresetn and 45 more

Hold passed in every mode and corner.

3 Diagnosis
===========

Three causes were found on the failing path.

1. Sign-off extracts with the kit's OpenRCX rules and the technology LEF's cut
   resistances (20 ohms for Via1 to Via4). The flow extracted with the
   platform's rules and the 2 ohms that the platform's RC settings give the
   cuts for estimates. Some nets on the path carried three times the
   capacitance in sign-off's extraction (``fanout34829``: 17.5 fF in the flow,
   50.4 fF in sign-off).
2. The layout tool times an extraction only once it has been written and read
   back as SPEF. The ECO rounds had read the wires as estimated from the
   placement.
3. The tool's sign-off aim counts coupling capacitance twice by default. With
   sign-off's own SPEF read into the flow, the path read -2.46 ns with that
   setting and -0.94 ns without it, against sign-off's -0.69 ns.

The ports without a buffer had lost none: the repairs that aim at sign-off
leave ports that have a budget and a driver unbuffered, and the flow had not
buffered them before.

4 Fix
=====

The flow now extracts with the kit's rules and cut resistances, the ECO reads
its extraction back as SPEF, and the aim counts coupling once. Every port gets
a buffer before the clock tree is built.

The table below gives sign-off's figures before and after.

==================================  ==============  ==============
Sign-off figure                     Before          After
==================================  ==============  ==============
Setup WNS, func, slow               -0.685 ns       +0.316 ns
Setup TNS, func, slow               -52.82 ns       0
Hold WNS, all modes and corners     met             +0.111 ns
Ports without a buffer              50              0
Pins over capacitance limit         0               1 (301.9 fF)
Port registers off the mean         0               1 (1.42 ns)
==================================  ==============  ==============

5 Follow-up
===========

The pin over its limit was the output of a window capture register whose net
grew in the ECO. The ECO now runs a design repair before timing repair.

The register off the mean is the lite clock divider in shift, where it drives
``axil_aclk`` as data and the bound is 1.2 ns (3% of 40 ns). The tree clocks
it 1.42 ns before the mean, so that the register file lines up with the core.
Delay cells now go in front of its clock pin after the tree is built, until it
leads by 0.9 ns at most. The first run took three cells and left it 0.78 ns
ahead.
