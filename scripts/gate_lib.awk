# Run-time copy of a kit sequential view whose clock gates pass the clock
# whatever their enables hold. The kit makes each gate's CLK to GCLK arc
# conditional on "(ENA) + (!ENA * SE)", and OpenSTA drops a conditional arc
# once case analysis holds its condition true, so in the shift mode (scan_en
# held at 1) every gated register went unclocked. The pulse-width checks keep
# their conditions. The copy fails if it changed nothing.

/timing \(\) \{|cell_(rise|fall)/ { arc = 0 }
/timing_type : combinational/ { arc = 1 }
arc && /^ *when : "\(ENA\) \+ \(!ENA \* SE\)";$/ {
  sub(/when.*/, "")
  changed++
}
{ print }

END {
  if (!changed) {
    print "gate_lib.awk: no conditional clock-gate arc in " FILENAME > "/dev/stderr"
    exit 1
  }
}
