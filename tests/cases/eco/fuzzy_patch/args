scripts/eco_source.py build/eco/unit/cases/fuzzy_patch CASE/change.patch --root CASE --copy rtl design.json
