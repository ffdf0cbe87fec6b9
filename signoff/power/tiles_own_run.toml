# The tiles count with the power of their own whole run, as sign-off takes it by default.
