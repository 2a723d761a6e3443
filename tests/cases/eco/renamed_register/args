scripts/eco_patch.py names CASE/base.v CASE/patched.v --module u_replay_seq
