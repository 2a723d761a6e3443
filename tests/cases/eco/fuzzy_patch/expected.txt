does not apply cleanly
