which the copy does not hold
