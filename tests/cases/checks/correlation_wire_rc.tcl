# Signal wires estimated at three times the resistance and twice the capacitance of Metal2, as a
# stale RC table would give.
set_wire_rc -signal -resistance 0.0076 -capacitance 0.00034
