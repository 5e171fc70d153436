r15: port slacks of the views in the layout tool and in OpenROAD
================================================================

The views of run r12 read back within the layout tool, but OpenROAD gave port
slacks up to 15.4 ps away from the layout tool's under the same view SDC, and
32 port figures stood in one timer only. This run found both causes on the
views of release 1.0 (the layout of run r14).

The run used a copy of the ``final`` and ``views`` folders of a build of commit
f96fad7, whose views read back as in run r14 (0.88 ps between model and block,
0.08 ps between the view SDC and the flow's own). ``make port-slacks THREADS=4``
(commit c7fbccf) timed the view netlist with the SS and FF SPEF and the
functional view SDC in the layout tool and in OpenROAD 26Q2, and once more in
the layout tool with each input of a gate timed on its own. The same target at
SS ran with ``PORT_PROBES`` set to each of ``no_crpr``, ``no_spef``, ``no_load``
and ``no_derate``, which take that effect out of every session.

Cause
-----

Synthesis has tied two inputs of one gate to the same net in 15,992 cells of
the netlist, most of them ``AO32`` and ``OA332`` with ``A2`` and ``A3`` joined::

    OA332x1_ASAP7_75t_R _153724_ (.A1(_001067_),
        .A2(net10453),
        .A3(net10453),

The layout tool times such inputs as switching together, and OpenROAD, like
the sign-off command, times each input alone. The worst setup path to
``out_data[209]`` runs through the same register and pins in both timers, and
only this gate's delay differs. In the layout tool::

                     64.61   10.69  472.24 v _153724_/A2 (OA332x1_ASAP7_75t_R)
         1    5.16   73.09  116.36  588.60 v _153724_/Y (OA332x1_ASAP7_75t_R)
                                    149.18   slack (MET)

and in OpenROAD::

                     64.52   10.68  472.22 v _153724_/A2 (OA332x1_ASAP7_75t_R)
         1    5.16   72.10  107.59  579.81 v _153724_/Y (OA332x1_ASAP7_75t_R)
                                    158.25   slack (MET)

On the early side the joined inputs are faster. The layout tool's worst hold
path to ``out_data[1]`` runs through the rising arc from ``_155907_/A2`` in
37.89 ps (slack 174.95 ps). Timed alone, that arc takes 53.67 ps in the layout
tool and 53.66 ps in OpenROAD, and OpenROAD's worst hold path to the port goes
through ``_155907_/C1`` instead (slack 191.15 ps).

With the layout tool's own setting for single inputs, the two timers agree to
0.23 ps at SS and 0.22 ps at FF. Without the SPEF they agree to 0.00 ps, so the
rest comes with the wires. Clock reconvergence
pessimism removal plays no part at the ports, because the view SDC times every
port against its clock port, so a port's path has a clock path on one side
only.

Worst ports and largest differences, functional mode, each cell as layout
tool / OpenROAD in ps:

.. list-table::
   :header-rows: 1

   * - Session
     - Input setup (``out_ready``)
     - Output setup (``rec_ready``)
     - Output hold
     - Worst path of ``clk``
     - Largest difference
     - With single inputs
   * - SS
     - 115.03 / 120.20
     - 110.68 / 113.94
     - 107.21 / 107.13 (``scan_out[12]``)
     - 17.20 / 26.81
     - 16.21, ``out_data[1]`` hold
     - 0.23
   * - SS, no CRPR
     - 115.03 / 120.20
     - 110.68 / 113.94
     - 107.21 / 107.13
     - -5.29 / 4.30
     - 16.21, ``out_data[1]`` hold
     - 0.23
   * - SS, no SPEF
     - 93.02 / 98.90
     - 360.00 / 360.75
     - -59.51 / -59.19 (``out_data[191]``)
     - 71.50 / 73.08
     - 7.11, ``out_data[15]`` setup
     - 0.00
   * - SS, no load
     - 115.03 / 120.20
     - 132.10 / 136.62
     - 75.41 / 75.33 (``scan_out[12]``)
     - 17.20 / 26.81
     - 16.21, ``out_data[1]`` hold
     - 0.23
   * - SS, no derates
     - 147.09 / 151.43
     - 145.90 / 149.01
     - 128.75 / 128.66 (``scan_out[12]``)
     - 73.07 / 82.22
     - 17.06, ``out_data[1]`` hold
     - 0.24
   * - FF
     - 305.52 / 306.16
     - 309.74 / 309.91
     - 45.98 / 46.01 (``axi_rvalid``)
     - 309.74 / 309.92
     - 8.54, ``out_data[56]`` hold
     - 0.22

The worst port of each check is the same in both timers. The input hold
figures agree to 0.26 ps in every session. At SS 304 figures are more than
0.5 ps worse in the layout tool, and none in OpenROAD. Without the SPEF the
output hold slack is negative only because the view SDC's output budgets were
derived from clock arrivals with wires.

Ports in one timer only
-----------------------

The 32 figures are the setup and hold slack of 16 inputs from which neither
timer finds a path: ``rec_data[383:372]``, ``edge_data[63]`` and
``axi_wdata[31:30]``, which no logic reads, and ``scan_en``, which the
functional SDC holds at 0. OpenROAD's port slack gives them minus the input
delay for setup and the input delay for hold (-708.3 and 266.0 ps for
``rec_data[372]`` at SS), until a path search has passed the port, after which
it gives none, as the layout tool does from the start. ``report_checks -from``
finds no path in either timer. The 16 outputs that tie cells drive
(``out_data[255:242]`` and ``axi_rresp``) have no figure in either.

What the models carry
---------------------

The read-back sessions of ``scripts/check_views.tcl`` were also run by hand in
OpenROAD, each with ``openroad -exit`` and the environment that ``make
check-views`` gives. Their first run stopped at the model's pins, because
OpenROAD lists each of the twelve buses of the model as a pin of its own, and
the comparison now takes bits only (commit e8063a2). With that change ``make
check-views THREADS=4`` still passes in the layout tool with the figures of run
r14. The model read in OpenROAD gives the same port figures as in the layout
tool to 0.00 ps. Against the block timed in each timer, with the read-back's
plain constraints:

=======  ======================  ==========================  ============================
Corner   Figure                  Model less block, layout    Model less block, OpenROAD
                                 tool (ps)                   (ps)
=======  ======================  ==========================  ============================
SS       input setup             -0.01, ``rec_data[326]``    5.17, ``out_ready``
SS       input hold              0.23, ``axi_rready``        0.24, ``axi_wvalid``
SS       clock to output, max    0.88, ``out_data[183]``     9.30, ``out_data[209]``
SS       clock to output, min    -0.66, ``scan_out[15]``     -17.42, ``out_data[1]``
FF       input setup             -0.01, ``rec_data[244]``    0.64, ``out_ready``
FF       input hold              0.08, ``axi_rready``        0.22, ``axi_arvalid``
FF       clock to output, max    0.48, ``out_data[183]``     5.81, ``out_data[209]``
FF       clock to output, min    -0.33, ``scan_out[0]``      -9.23, ``out_data[56]``
=======  ======================  ==========================  ============================

The read-back in OpenROAD therefore fails its 2 ps tolerance, and it also
fails on the 15 unread inputs, which have a slack in OpenROAD's block and no
arc in the model. The models carry the layout tool's figures, which are the
pessimistic ones. On the optimistic side the model is at most 0.23 ps from
OpenROAD's own timing of the netlist (input setup of ``scan_in[9]`` at SS).

A model written in a probe session from the same netlist, SPEF and view SDC
with single inputs differed from the released one by up to 17.14 ps at SS and
8.99 ps at FF (clock-to-output, min, of ``out_data[1]`` and ``out_data[56]``),
and agreed with OpenROAD's block to 0.99 ps. The model follows the setting
under which it is written. The views are left as they are, so that the
integration keeps the pessimistic figures.

Not checked
-----------

- The TT corner and the shift mode were not compared between the timers.
- Which of the two readings of the joined inputs is nearer the silicon was not
  checked, for example by a circuit simulation of ``OA332x1`` with ``A2`` and
  ``A3`` driven together.
- The 0.23 ps that remains with single inputs, which comes only with the SPEF,
  was not traced to the timers' handling of the wires.
- The sign-off command extracts its own parasitics, and its figures were not
  compared with these.
- No top was timed, flat or on the models.
