scripts/eco_source.py build/eco/unit/cases/removed_file CASE/change.patch --root CASE --copy rtl design.json
