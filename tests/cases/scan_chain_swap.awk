# deliberate test bug: the flops at positions 100 and 101 of chain 3 trade places in the chain list
BEGIN { FS = OFS = "\t" }
$1 == "3" && $2 == "100" { $2 = "101"; print; next }
$1 == "3" && $2 == "101" { $2 = "100"; print; next }
{ print }
