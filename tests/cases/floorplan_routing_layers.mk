# Signal routing allowed onto TopMetal1
# expect: signal routing on Metal1 to TopMetal1

export MAX_ROUTING_LAYER = TopMetal1
