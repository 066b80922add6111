# Cells removed by the hold trim, written by make trim-except from its change list
[frozen]
except = [
]
