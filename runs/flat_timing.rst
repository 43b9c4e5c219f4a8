Flat timing of both levels
==========================

``make flat-timing``: the top's routed netlist with each of the eight
partition instances timed through the partition's routed netlist, with
parasitics extracted from both levels' final DEFs (the partition's read
with ``-path`` for each copy), the top's functional SDC and the
partition's macro derates, at SS (setup and hold) and FF (hold).

Final databases
---------------

The run of ``make signoff`` from a clean checkout (``runs/release.rst``),
on the databases built with budget version 2. Every context meets setup
and hold at both corners. The eight copies share one partition netlist,
so the inside figures are the same for all. None of the worst paths below
touches a macro. Paths through the macros rest on their typical-only
views, are estimates, and have more slack than these.

::

    Worst slack (ps)

    instance  orient  context                SS setup    SS hold    FF hold
    u_ant0    N       inside                     34.8       30.0        8.8
    u_ant0    N       top_to_partition          133.9       82.3       38.8
    u_ant0    N       partition_to_top           94.0      176.5       75.2
    u_ant1    N       inside                     34.8       30.0        8.8
    u_ant1    N       top_to_partition          132.6       85.6       40.9
    u_ant1    N       partition_to_top          102.2      162.6       69.8
    u_ant2    N       inside                     34.8       30.0        8.8
    u_ant2    N       top_to_partition          136.9       85.4       37.3
    u_ant2    N       partition_to_top          175.5      107.7       52.6
    u_ant3    N       inside                     34.8       30.0        8.8
    u_ant3    N       top_to_partition          131.1       93.1       44.2
    u_ant3    N       partition_to_top          167.2      135.0       63.8
    u_ant4    FS      inside                     34.8       30.0        8.8
    u_ant4    FS      top_to_partition          132.4       85.5       40.8
    u_ant4    FS      partition_to_top           94.9      185.2       77.1
    u_ant5    FS      inside                     34.8       30.0        8.8
    u_ant5    FS      top_to_partition          123.8       88.8       43.2
    u_ant5    FS      partition_to_top           92.2      156.6       66.3
    u_ant6    FS      inside                     34.8       30.0        8.8
    u_ant6    FS      top_to_partition          130.5       88.2       39.6
    u_ant6    FS      partition_to_top          166.8      117.8       56.1
    u_ant7    FS      inside                     34.8       30.0        8.8
    u_ant7    FS      top_to_partition          127.9       94.2       46.0
    u_ant7    FS      partition_to_top          162.5      150.0       62.4

    Worst boundary path of each instance and check

    u_ant0    SS setup      94.0  u_ant0/u_fft.u_rotate6.y_im[10]$_DFF_P_/QN -> scan_out[1]
    u_ant0    SS hold       82.3  scan_in[1] -> u_ant0/u_power_log.products_seq[6]$_DFFE_PP_/SI
    u_ant0    FF hold       38.8  scan_in[1] -> u_ant0/u_power_log.products_seq[6]$_DFFE_PP_/SI
    u_ant1    SS setup     102.2  u_ant1/u_fft.u_rotate6.y_im[10]$_DFF_P_/QN -> scan_out[3]
    u_ant1    SS hold       85.6  scan_in[3] -> u_ant1/u_power_log.products_seq[6]$_DFFE_PP_/SI
    u_ant1    FF hold       40.9  scan_in[3] -> u_ant1/u_power_log.products_seq[6]$_DFFE_PP_/SI
    u_ant2    SS setup     136.9  scan_in[4] -> u_ant2/u_input_stage.in_q[11]$_DFF_P_/SI
    u_ant2    SS hold       85.4  scan_in[5] -> u_ant2/u_power_log.products_seq[6]$_DFFE_PP_/SI
    u_ant2    FF hold       37.3  scan_in[5] -> u_ant2/u_power_log.products_seq[6]$_DFFE_PP_/SI
    u_ant3    SS setup     131.1  scan_in[6] -> u_ant3/u_input_stage.in_q[11]$_DFF_P_/SI
    u_ant3    SS hold       93.1  scan_in[7] -> u_ant3/u_power_log.products_seq[6]$_DFFE_PP_/SI
    u_ant3    FF hold       44.2  scan_in[7] -> u_ant3/u_power_log.products_seq[6]$_DFFE_PP_/SI
    u_ant4    SS setup      94.9  u_ant4/u_fft.u_rotate6.y_im[10]$_DFF_P_/QN -> scan_out[9]
    u_ant4    SS hold       85.5  scan_in[9] -> u_ant4/u_power_log.products_seq[6]$_DFFE_PP_/SI
    u_ant4    FF hold       40.8  scan_in[9] -> u_ant4/u_power_log.products_seq[6]$_DFFE_PP_/SI
    u_ant5    SS setup      92.2  u_ant5/u_fft.u_rotate6.y_im[10]$_DFF_P_/QN -> scan_out[11]
    u_ant5    SS hold       88.8  scan_in[11] -> u_ant5/u_power_log.products_seq[6]$_DFFE_PP_/SI
    u_ant5    FF hold       43.2  scan_in[11] -> u_ant5/u_power_log.products_seq[6]$_DFFE_PP_/SI
    u_ant6    SS setup     130.5  rx6_q[7] -> u_ant6/u_input_stage.sample_q[7]$_DFF_P_/D
    u_ant6    SS hold       88.2  scan_in[13] -> u_ant6/u_power_log.products_seq[6]$_DFFE_PP_/SI
    u_ant6    FF hold       39.6  rx6_q[10] -> u_ant6/u_input_stage.sample_q[10]$_DFF_P_/D
    u_ant7    SS setup     127.9  scan_in[14] -> u_ant7/u_input_stage.in_q[11]$_DFF_P_/SI
    u_ant7    SS hold       94.2  scan_in[15] -> u_ant7/u_power_log.products_seq[6]$_DFFE_PP_/SI
    u_ant7    FF hold       46.0  scan_in[15] -> u_ant7/u_power_log.products_seq[6]$_DFFE_PP_/SI

    Worst path of each context and check

    SS setup  inside                 34.8  u_ant0/u_fft.u_stage6.y_re[5]$_DFF_P_/QN -> u_ant0/u_fft.u_rotate6.re_cosine[28]$_DFF_P_/D
    SS hold   inside                 30.0  u_ant0/u_window.delay_pointer[1][0]$_DFF_P_/QN -> u_ant0/u_window.delay_pair_read[0]$_DFFE_PP_/SI
    FF hold   inside                  8.8  u_ant0/u_window.delay_pointer[1][0]$_DFF_P_/QN -> u_ant0/u_window.delay_pair_read[0]$_DFFE_PP_/SI
    SS setup  top_to_partition      123.8  rx5_i[4] -> u_ant5/u_input_stage.sample_i[4]$_DFF_P_/D
    SS hold   top_to_partition       82.3  scan_in[1] -> u_ant0/u_power_log.products_seq[6]$_DFFE_PP_/SI
    FF hold   top_to_partition       37.3  scan_in[5] -> u_ant2/u_power_log.products_seq[6]$_DFFE_PP_/SI
    SS setup  partition_to_top       92.2  u_ant5/u_fft.u_rotate6.y_im[10]$_DFF_P_/QN -> scan_out[11]
    SS hold   partition_to_top      107.7  u_ant2/u_readout.rd_last$_SDFFE_PP0P_/QN -> u_port2.rd_last_out$_DFF_P_/D
    FF hold   partition_to_top       52.6  u_ant2/u_readout.rd_last$_SDFFE_PP0P_/QN -> u_port2.rd_last_out$_DFF_P_/D

    PASS flat-timing: 8 instances, every context meets SS setup, SS hold, FF hold

The least setup slack is inside the partition (+34.8 ps, an FFT rotator
stage), the least hold at FF is inside too (+8.8 ps, the window's delay
pointer into its pair read). On the boundaries the least FF hold is +37.3
ps (the scan input of ``u_ant2``) and the least setup +92.2 ps (the scan
output of ``u_ant5``). The mirrored contexts (``u_ant4`` to ``u_ant7``,
FS) are no worse than the upper row. Of 374,606 driven nets, 1,091 have no
parasitics: unloaded outputs (full-adder carries and unused memory data
bits).

First run, budget version 1
---------------------------

The first flat timing ran on the databases built with budget version 1.
Its worst figures were +22.5 ps setup and +9.1 ps FF hold inside the
partition, and +24.7 ps FF hold on a boundary (the scan inputs of
``u_ant3``).

Budget version 2
----------------

Version 1 gives the partition 178 ps (20% of the period) on every port
path. The flat run leaves at least 160 ps of setup slack on every path from
the top into a partition and 116 ps on every path out, while inside the
partition the port paths are the tightest of the design (setup +1.3 ps at
SS, hold +1.0 ps at FF at sign-off). Version 2 moves 100 ps of each
boundary path to the partition: outside shares of 68.75% for inputs and
outputs, so the partition has 278 ps on each port path and the top keeps at
least 60 ps of setup slack in every context. Both versions stand in
``constraints/smon_antenna_func.sdc``. Version 1 built and judged the
first signed-off partition; version 2 is in use since, and built the final
databases.
