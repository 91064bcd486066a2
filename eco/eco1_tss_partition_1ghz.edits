# Revision 2, 1 GHz partition: commit row as pixel over position
#
# Each line moves one pin: connect INSTANCE PIN FROM_NET TO_NET. The stage
# checks that the pin is on FROM_NET before it moves it ("-" for a pin on
# no net). A line "net NAME" makes a new net.

# Drive port commit_row[j] from queue bit (j + 2) mod 8
connect output354 A net354 net356
connect output355 A net355 net357
connect output356 A net356 net358
connect output357 A net357 net359
connect output358 A net358 net360
connect output359 A net359 net361
connect output360 A net360 net354
connect output361 A net361 net355
