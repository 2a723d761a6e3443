floorplan items that the release passes: macro keep-outs
