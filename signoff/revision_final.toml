design = "design_final.json"

# the final revision is laid out anew in the base's outline, from its pin order
[frozen]
start = "build/base/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "both revisions share one outline and one pin placement; the final's logic changes, so only these are held"
