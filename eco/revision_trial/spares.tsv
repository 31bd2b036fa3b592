name	master	reason
