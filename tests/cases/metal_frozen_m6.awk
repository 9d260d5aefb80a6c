# The first M6 segment in the NETS section of a net whose name starts with an underscore, never a
# changed net of the stage, moves one M6 track (80 nm) to the north.
/^NETS / { nets = 1 }
/^END NETS/ { nets = 0 }
nets && /^ *- / { name = $2 }
nets && !done && name ~ /^_/ && /^ *NEW M6 \( [0-9]+ [0-9]+ \) \( [0-9]+ \* \)/ {
  $5 += 80
  print "moved an M6 wire of " name > "/dev/stderr"
  done = 1
}
{ print }
END { if (!done) exit 1 }
