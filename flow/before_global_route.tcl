# ============================================================================
# before_global_route.tcl
# Router capacity by layer
# ============================================================================

# Metal2 carries most pin access, so it keeps the most headroom. Metal5 is
# the only layer across the SRAMs, and the nets that go round them crowd it
# at their side edges (37 overflows in flow-full3 at 0.15), so it keeps
# nearly its whole capacity.
#
# In flow-full4 (0.65, 0.5, 0.15) the upright layers ran out in the middle
# of the L: the global route reached no overflow only by sending short
# upright nets up to 2 mm round on Metal5, and the incremental routes after
# each repair did the same (runs/flow-full4.rst). The TopMetal1 straps were
# narrowed from 4.0 to 2.2 um at the same time, which gives the global
# router 10% more Metal2 and Metal4 resources before adjustment, and the
# upright layers are reduced less here in turn.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.05
