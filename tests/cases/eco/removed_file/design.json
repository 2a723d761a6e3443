{
  "top": "gate",
  "files": ["rtl/spare.sv", "rtl/gate.sv"]
}
