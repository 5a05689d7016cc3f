# Release 2.0: pins
