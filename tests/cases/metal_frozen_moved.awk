# The first placed logic cell moves one site to the east.
!done && /^ *- [^ ]+ [A-Z][A-Za-z0-9]*x[0-9p]+_ASAP7_75t_[A-Z]+ \+ PLACED \( [0-9]+ [0-9]+ \)/ {
  for (i = 1; i <= NF; i++) {
    if ($i == "(") {
      $(i + 1) += 54
      break
    }
  }
  print "moved " $2 > "/dev/stderr"
  done = 1
}
{ print }
END { if (!done) exit 1 }
