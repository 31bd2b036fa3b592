name	master	reason
spare_g101_or2	sg13g2_or2_1	holds the copy while skip is set, on the configuration gate enable and the ready apply term
spare_g101_nor2	sg13g2_nor2_1	ORs skip into ready for a beat that is not the last, inverted
spare_g101_inv	sg13g2_inv_2	inverts that result into the a22oi in front of ready
spare_g101_mux2	sg13g2_mux2_1	clears the inverse of ready for a cycle without a beat while skip is set
