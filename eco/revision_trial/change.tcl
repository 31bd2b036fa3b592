# Trial of the revision field

# Set the revision to 0xFB
eco_revision 0xFB
