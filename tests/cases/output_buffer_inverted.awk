# deliberate test bug: the buffer that drives the output l2_req_valid[0] becomes an inverter
# Each cell is held until its closing line, then printed, changed or not.
$1 ~ /^[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+$/ {
  holding = 1
  held = ""
}
holding {
  held = (held == "" ? $0 : held "\n" $0)
  if ($0 !~ /\);[ \t]*$/)
    next
  if (index(held, ".Y(l2_req_valid[0])"))
    sub(/BUFx[0-9]+f?_/, "INVx2_", held)
  print held
  holding = 0
  next
}
{ print }
