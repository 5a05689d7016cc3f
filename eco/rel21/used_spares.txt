# Used spare cells and their connected pins, written by scripts/spare_map.py from eco/rel21/change.txt
spare_06_and2_5 A B Y
spare_06_or2_6 A B Y
spare_06_tie_low L
