scripts/eco_source.py build/eco/cases/fuzzy_patch CASE/change.patch --root CASE --copy rtl design.json
