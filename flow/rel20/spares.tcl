# Release 2.0: spares
