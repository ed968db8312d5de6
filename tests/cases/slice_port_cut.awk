# The slice's SPEF without the net of its input port req_valid
/^\*D_NET / {
  net = ""
  holding = 1
}

holding {
  net = net $0 "\n"
  if ($0 == "*END") {
    if (net !~ /\n\*P req_valid I\n/)
      printf "%s", net
    holding = 0
  }
  next
}

{ print }
