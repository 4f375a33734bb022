# Wrong on purpose: signals routed one layer above the plan
export MAX_ROUTING_LAYER = M8
