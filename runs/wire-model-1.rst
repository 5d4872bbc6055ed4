wire-model-1: the flow's wire model against sign-off's extraction
==================================================================

The routed database of 0b4153e (drt-3) read -1.974 ns of setup in sign-off's extraction where global route
had estimated -0.688 ns; one net carried 0.51 pF of wire in the extraction against 0.20 pF estimated (run
record eco-1). Repair before routing had therefore never seen the nets that failed after it.

Cause, read from the two sources of figures (nothing was routed for this record):

- The flow took its per-layer figures from the kit flow's wire table, which gives Metal2 to Metal4 between
  0.166 and 0.183 fF/um but Metal5 0.086 fF/um.
- The extraction rules that sign-off uses give Metal5 the same capacitance as Metal4 within 2% in every
  pattern; at the smallest spacing over the layer below, Metal5 and Metal4 read 0.1181 and 0.1184 fF/um of
  coupling and 0.0167 and 0.0169 fF/um to the layer below.
- Sign-off extracts the slow corner at 1.12 times and the fast corner at 0.88 times the rules' capacitance
  (sign-off's timing help, corners and parasitics).

The long east-west nets of the layout run on Metal5, where the estimate was half of the extraction, and
the slow corner adds 12% on every layer. The flow (``wire_model`` in ``flow/load.tcl``) now gives Metal5
Metal4's figure and scales every layer, the placement wire model and the clock wire model by the corner's
spread. Repair before routing keeps 10% of slew and capacitance in hand for the detailed router's longer
wires.

Effect on the same placement of 0b4153e (``build/flow3``, 8 threads, commit a1c4285's flow), by the flow's
own estimates:

=====================================  ====================  ====================
figure                                 before (grt-3)        calibrated (grt-4)
=====================================  ====================  ====================
placed setup WNS, slow (ns)            -0.164 (place-6)      -0.157 (place-7)
buffers inserted by repair_design      (not kept)            9,415 in three passes
global route, before repair (ns)       (not kept)            -2.238, TNS -602.8
global route, after repair (ns)        -0.688, TNS -10.5     -0.743, TNS -31.8
=====================================  ====================  ====================

The calibrated estimate is 1.5 ns more pessimistic than the old one before repair, which is the size of the
gap that routing had shown; whether it now matches sign-off's extraction is for the routed run to show
(run record pass-4).
