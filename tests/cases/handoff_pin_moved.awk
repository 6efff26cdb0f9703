# The clk pin of the abstract moves 1 um east along the north edge, under the obstruction.
$1 == "PIN" { in_clock = ($2 == "clk") }
in_clock && $1 == "RECT" {
  printf "        RECT  %.3f %s %.3f %s ;\n", $2 + 1.0, $3, $4 + 1.0, $5
  next
}
{ print }
