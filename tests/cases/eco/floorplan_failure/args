scripts/eco_patch.py floorplan CASE/release.txt CASE/eco.txt
