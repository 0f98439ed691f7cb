# Flow settings with signals on TopMetal1

export MAX_ROUTING_LAYER = TopMetal1
