scripts/eco_patch.py edits --base CASE/base.v --patched CASE/patched.v --routed CASE/routed.v --module u_replay_seq --out build/eco/cases/wrong_release.edits
