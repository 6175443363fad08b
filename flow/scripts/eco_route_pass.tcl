# One later pass of the ECO route (eco_route.py), in a session of its own: the detailed router
# reads the design only at its first run in a session, so a pass in the route's own session would
# not see the nets held, the branch pins moved or the Metal5 taken since the first pass.
# Environment: MARGAM_LEFS, MARGAM_PASS_IN (prefix of the DEF prepared for the pass, with the held
# nets special, and of the guides of the nets to route), MARGAM_PASS_OUT (DEF out; the report is
# .drc and the routed database .odb beside it), MARGAM_DRT_ITERATIONS, MARGAM_DRT_ARGS.
foreach lef $::env(MARGAM_LEFS) {
  read_lef $lef
}
read_def $::env(MARGAM_PASS_IN).def
read_guides $::env(MARGAM_PASS_IN).guides
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
if {[catch {detailed_route -verbose 1 -droute_end_iter $::env(MARGAM_DRT_ITERATIONS) {*}$::env(MARGAM_DRT_ARGS) \
               -output_drc $::env(MARGAM_PASS_OUT).drc} error]} {
  puts "detailed_route stopped: $error"
  exit 1
}
write_def $::env(MARGAM_PASS_OUT)
write_db $::env(MARGAM_PASS_OUT).odb
