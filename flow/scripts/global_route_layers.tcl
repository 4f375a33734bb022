# LAYER CAPACITY
# M2 and M3 keep the platform's 25% reduction, which leaves room for pin access. M4 to M7 lie above every cell
# pin and give up 15%: at 25% the crossbar's horizontal traffic in the south of the column overflowed M4 and M6
# (run 008). The placer keeps the platform's setting, because this hook runs at global routing only.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
