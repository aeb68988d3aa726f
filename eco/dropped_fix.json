{
  "description": "dropped-frame count saturating at 255, drawn on release 1.3's routed top",
  "registers": "u_merge.dropped[{bit}]$_SDFFE_PP0P_",
  "width": 8,
  "enable": {
    "net": "_14214_",
    "source": "u_merge.bank_active$_SDFFE_PP0P_",
    "pins": ["_34649_/A", "_34651_/A"]
  },
  "low_bits_clear": "_20262_",
  "cell": {
    "kind": "ao22",
    "net": "fix_dropped_enable",
    "pins": {"A1": "enable", "A2": "low_bits_clear", "B1": "enable", "B2": "top_bit_clear"}
  }
}
