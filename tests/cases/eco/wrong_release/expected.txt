routed endpoints do other than in the base synthesis
