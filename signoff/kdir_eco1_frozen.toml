# Cells that the frozen check leaves out. make eco_frozen writes this file from the report of
# scripts/eco_patch.py. It holds the fill only until the ECO stage has its final patch.
[frozen]
except = [
  "FILLER_*",
]
