# Hand off the shift constraints unchanged, tree flag included
