# The first trigger macro claims the other way.
!done && /^     - way 0$/ { print "     - way 1"; done = 1; next }
{ print }
