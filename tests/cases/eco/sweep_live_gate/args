scripts/eco_patch.py apply CASE/base.v CASE/bad.edits --out build/eco/cases/sweep_live_gate.v
