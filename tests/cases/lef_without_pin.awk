# BAD CASE
# Copies an abstract LEF without the pin given as -v pin=NAME. The read-back of the views must
# find the netlist port without its pin.
$0 == "  PIN " pin { skip = 1 }
!skip { print }
$0 == "  END " pin { skip = 0 }
