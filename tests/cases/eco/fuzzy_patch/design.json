{
  "top": "gate",
  "files": ["rtl/gate.sv"]
}
