# Used spare cells and their connected pins, written by scripts/spare_map.py from eco/rel21/change.txt
spare_06_and2_5 A B Y
spare_06_or2_6 A B Y
spare_06_tie_low L
spare_10_ao21_7 A1 A2 B Y
spare_10_ao22_9 A1 A2 B1 B2 Y
spare_10_or2_6 A B Y
