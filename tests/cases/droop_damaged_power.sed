# One line of sign-off's instance power damaged, its switching power no
# longer a number
1000s/\t[^\t]*\t\([^\t]*\t[^\t]*\)$/\t0.0x1\t\1/
