Macro clock feeds: trials after run r20
=======================================

Run r20 missed the ``clk`` targets of release 1.3: insertion delay 335.8 ps against
335 ps and skew 74.9 ps against 60 ps, at SS on extracted wires, without derates, as
the clock report measures them over every register and SRAM clock pin. This record
gives the reading of the r20 tree and four trials of the tree stage that followed it.
Each trial ran the tree, route, ECO and final stages of the commit's flow on the
placed database of r20 (the same inputs up to placement), at 8 threads, in a build
of its own; none of them is a sign-off run. The fourth is the flow of commit c363a9b
and of run r22.

Reading of r20
--------------

Every clock pin of ``clk`` was timed on the final database of r20, with the chain
of clock cells back to the port (SS, extracted, no derates):

=====================================  ==========================================
Sinks                                  Arrival
=====================================  ==========================================
21,200 registers                       271.0 to 335.8 ps (spread 64.8 ps)
10 SRAM clock pins                     260.9 (L5) to 326.7 ps (C0)
Sinks after 320 ps                     472, every one behind ``clkbuf_leaf_16_clk``
Sinks before 275 ps                    58
=====================================  ==========================================

``clkbuf_leaf_16_clk`` (BUFx12f) drove four clock gates of the vertical pass's luma
filter, two tree buffers and the SRAM clock buffers of L0 and L3, which stood
beside their macros about 100 um north and 100 um south of it. Its net had 365 um of
wire, about 200 um of it to those two buffers, and its stage took 47.6 ps (167.2 to
214.8 ps); the gated branches behind it added 104 to 121 ps. The SRAM clock buffers
of C0 and the edge store hung on nets below it and came 25 to 28 ps after the
register mean, the other eight 10 to 38 ps before it, against an aim of 15 ps
before.

The register spread alone was over 60 ps, so moving the SRAM clock pins could not
meet the target; the wire of the SRAM feeds on the tree nets had to go.

Trials
------

================  =====================================================  ========================  =========================
Trial             Change in the tree stage                               Tree stage (estimated)    Final (extracted, SS)
================  =====================================================  ========================  =========================
a                 pass by nets that clock a gate or feed another SRAM    stopped: no net left in   none
                  buffer                                                 the window for the edge
                                                                         store; three SRAMs were
                                                                         given trunk nets, at
                                                                         267.4 to 337.7 ps
                                                                         against an aim of 306.1
b                 one SRAM buffer beside the tapped net's nearest        skew 88.1 ps, slew        none: the route stage
                  pin, driving the long wire and the 25 fF clock pin     261.1 ps                  stopped at its global-
                                                                                                   route check
c                 a buffer beside the SRAM pin, fed by a second one      skew 83.7 ps              clk 238.7 / 293.4 /
                  beside the tapped net's nearest pin, which drives                                314.7 ps, skew 76.0 ps;
                  the long wire; new nets left as signal nets                                      SRAM pins 54.7 ps before
                                                                                                   to 2.1 ps after the mean
d (adopted)       as c, both new nets clock nets                         skew 58.6 ps              clk 265.1 / 292.5 /
                                                                                                   315.4 ps, skew 50.3 ps;
                                                                                                   SRAM pins 27.4 ps before
                                                                                                   to 3.3 ps after the mean
================  =====================================================  ========================  =========================

Trial c took the latest register from 335.8 to 314.7 ps, which showed that the feed
wires on the tree nets had caused the late branch. Its SRAM clock pins came 30.9 ps
before the mean on average, 16 ps earlier than aimed: as signal nets the feeds were
estimated at the signal layers' resistance, while the router took them to the upper
layers. Marked as clock nets, the feeds are estimated as the tree is, and the pins
came within 27.4 ps before and 3.3 ps after the mean.

Trial d, in the flow's own stages: setup +17.5 ps and hold +7.9 ps at FF after the
ECO stage (r20: +23.9 and +7.8), SRAM inputs 16.0 ps at FF before their extra floor
(r20: 15.8), 1,637 hold buffers (crossing 603, other 133, port 689, scan 175, SRAM
input 37; r20: 1,572), one gcell edge one track over after global routing (r20: 2),
0 router markers, 37,025 decap cells. Against the register mean the SRAM pins now come
up to 37 ps later than in r20 (C2), which costs hold at their inputs: the SRAM-input class took 37 hold buffers
(r20: 6).

Sign-off
--------

Run r22 signed off the flow of commit c363a9b from a clean checkout and failed. Each
feed net had the name of its buffer, which the layout database allows and a Verilog
netlist does not: the sign-off's netlist reader stopped on the routed netlist ("Cannot
add cell ... because a signal with the same name was already created"), so rtl,
structure, crossings, equiv, power, ir and gatesim could not run, and the ten feed
nets were read without parasitics. Its timing read setup +4.6 ps into L0's write data,
with the L0 clock pin early by the unextracted feed wire. The project's own
equivalence job and scan flush passed on the same netlist, whose readers accept the
clash; no own check looks for it. Commit bfd5123 names the feed nets apart; run r23
is the sign-off of that flow.
