# Release 2.0: decaps
