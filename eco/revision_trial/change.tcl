# Trial of the revision field

# Set the revision to 0xFA
eco_revision 0xFA
