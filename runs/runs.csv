run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
top-01,2026-12-24,9e4ef3b,binner,final,0.0306,0,-0.0108,0,0,54175,,first routed top; sign-off slack and electrical only; flow stages not yet committed; 36 unbuffered ports; shift hold at the AXI4-Lite inputs (run 04)
top-02,2026-12-24,9e4ef3b,binner,final,-0.0080,-0.0494,0.0067,0,0,54017,,finishing stage's own extraction; repair on global routes only (run 05)
top-03,2026-12-24,9e4ef3b,binner,final,0.0184,0,-0.0035,0,0,54050,,repair on extracted wires; sign-off slack and electrical; 3 tied outputs over the slew limit; shift hold (run 05)
top-04,2026-12-24,9e4ef3b,binner,final,0.0184,0,0.0013,0,0,54086,,shift mode in the routed repair and tied outputs out of the slew limit; slack and electrical pass (run 05)
