# Move the first placed cell east, as an edit made beside the fill would
0,/+ PLACED ( [0-9]* /s/+ PLACED ( \([0-9]*\) /+ PLACED ( \1480 /
